// Wrapper of one 128x64 register-file macro with one read and one write port on clk.
module pds_ram_128x64_1r1w (
    input  wire        clk,
    input  wire        clock_enable,   // gate condition, from registers; wider than the port enables
    input  wire        test_enable,    // scan_en: the clock runs in shift
    input  wire        read_enable,
    input  wire [6:0]  read_row,
    output wire [63:0] read_data,
    input  wire        write_enable,
    input  wire [6:0]  write_row,
    input  wire [63:0] write_data,
    input  wire [63:0] write_mask     // one bit a data bit, 1 writes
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

    fakeregfile_128x64 u_macro (
        .rdata_out (read_data),
        .wdata_in  (write_data),
        .raddr_in  (read_row),
        .waddr_in  (write_row),
        .wmask_in  (write_mask),
        .wen_in    (write_enable),
        .ren_in    (read_enable),
        .wclk      (gated_clk),
        .rclk      (gated_clk)
    );

endmodule
