// Descriptor store of the sequencer, one 256x32 single-port macro.
module pds_ram_256x32_1rw (
    input  wire        clk,
    input  wire        clock_enable,   // gate condition, from registers; wider than the port enables
    input  wire        test_enable,    // scan_en: the clock runs in shift
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [31:0] wd_in,
    output wire [31:0] rd_out
);

    // CLOCK GATE
    // The macro is clocked only at edges where clock_enable is high. With its clock stopped it keeps
    // its contents and its read data, as at an edge with every port enable low.
    wire gated_clk;

    pds_clock_gate u_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    fakeram7_256x32 u_macro (
        .clk     (gated_clk),
        .ce_in   (ce_in),
        .we_in   (we_in),
        .addr_in (addr_in),
        .wd_in   (wd_in),
        .rd_out  (rd_out)
    );

endmodule
