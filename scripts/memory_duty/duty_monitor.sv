// Memory port duty on a bench run: for every memory, the clock edges at which a port is enabled, and
// those at which the wider gate condition holds. The conditions are read from the RTL's registers by
// hierarchical names, so the monitor runs beside pds_tb as a second top module and changes nothing.
// A line 'memory NAME cycles N read R write W either E gate_read GR gate_write GW gate G miss M' is
// printed per memory at the end. 'miss' counts edges with a port enabled while the gate condition is
// low, which must be zero for a gate built from that condition. 'rtl_gate' counts the edges at which the
// RTL's own clock enable of that memory is high, and 'differ' those at which it and the monitor's
// condition disagree, which must be zero too.
`define SLICE_ARB(s) pds_tb.dut.u_slice``s.u_arb
`define SLICE_A(s) pds_tb.dut.u_slice``s.u_rda
`define SLICE_B(s) pds_tb.dut.u_slice``s.u_rdb

module duty_slice #(parameter integer SLICE = 0) (
    input wire         clk,
    input wire         rst_n,
    input wire [3:0]   bank_read_enable,
    input wire [7:0]   bank_write_enable,
    input wire         shared_read_enable,
    input wire         shared_write_enable,
    input wire         a_valid,
    input wire [8:0]   a_addr,
    input wire         b_valid,
    input wire [8:0]   b_addr,
    input wire [1:0]   wb_slot_valid,
    input wire [7:0]   wb_head_addr,
    input wire [3:0]   wb_head_mask,
    input wire [4:0]   queue_valid,
    input wire [15:0]  queue_mask,
    input wire [1:0]   shared_queue_mask,
    input wire [7:0]   bank_clock_enable,
    input wire         shared_clock_enable
);
    // memories 0 to 7: bank b, half h as 2b+h; memory 8: the shared copy
    longint cycles = 0;
    longint rd [0:8], wr [0:8], either [0:8], grd [0:8], gwr [0:8], gate [0:8], miss [0:8];
    longint rtl [0:8], differ [0:8];
    integer m;

    initial for (m = 0; m < 9; m = m + 1) begin
        rd[m] = 0; wr[m] = 0; either[m] = 0; grd[m] = 0; gwr[m] = 0; gate[m] = 0; miss[m] = 0;
        rtl[m] = 0; differ[m] = 0;
    end

    function automatic bit read_gate(input integer b);
        read_gate = (a_valid & ~a_addr[8] & (a_addr[1:0] == b[1:0]))
                  | (b_valid & ~b_addr[8] & (b_addr[1:0] == b[1:0]));
    endfunction

    function automatic bit write_gate(input integer b, input integer h);
`ifdef DUTY_SELFTEST
        // a monitor that leaves out the writeback slot, for make memory-duty-selftest
        write_gate = queue_valid[b] & |queue_mask[4*b+2*h +: 2];
`else
        write_gate = (wb_slot_valid[0] & (wb_head_addr[1:0] == b[1:0]) & |wb_head_mask[2*h +: 2])
                   | (queue_valid[b] & |queue_mask[4*b+2*h +: 2]);
`endif
    endfunction

    always @(posedge clk) begin
        bit r, w, gr, gw, g;
        cycles = cycles + 1;
        for (m = 0; m < 9; m = m + 1) begin
            if (m < 8) begin
                r = bank_read_enable[m/2];
                w = bank_write_enable[m];
                gr = read_gate(m/2);
                gw = write_gate(m/2, m%2);
                g = bank_clock_enable[m];
            end else begin
                r = shared_read_enable;
                w = shared_write_enable;
                gr = (a_valid & a_addr[8]) | (b_valid & b_addr[8]);
                gw = queue_valid[4] & |shared_queue_mask;
                g = shared_clock_enable;
            end
            rd[m] = rd[m] + r;
            wr[m] = wr[m] + w;
            either[m] = either[m] + (r | w);
            grd[m] = grd[m] + gr;
            gwr[m] = gwr[m] + gw;
            gate[m] = gate[m] + (gr | gw);
            miss[m] = miss[m] + ((r | w) & ~(gr | gw));
            rtl[m] = rtl[m] + g;
            differ[m] = differ[m] + (g != (gr | gw));
        end
    end

    final for (m = 0; m < 9; m = m + 1)
        $display("memory %s.%s cycles %0d read %0d write %0d either %0d gate_read %0d gate_write %0d gate %0d miss %0d rtl_gate %0d differ %0d",
                 $sformatf("u_slice%0d", SLICE), m < 8 ? $sformatf("g_bank[%0d].g_half[%0d].u_ram", m/2, m%2) : "u_shared_ram",
                 cycles, rd[m], wr[m], either[m], grd[m], gwr[m], gate[m], miss[m], rtl[m], differ[m]);
endmodule

module duty_store #(parameter string NAME = "") (
    input wire clk,
    input wire ce,
    input wire gate_condition,
    input wire clock_enable
);
    longint cycles = 0, either = 0, gate = 0, miss = 0, rtl = 0, differ = 0;
    always @(posedge clk) begin
        cycles = cycles + 1;
        either = either + ce;
        gate = gate + gate_condition;
        miss = miss + (ce & ~gate_condition);
        rtl = rtl + clock_enable;
        differ = differ + (clock_enable != gate_condition);
    end
    final $display("memory %s cycles %0d read %0d write %0d either %0d gate_read %0d gate_write %0d gate %0d miss %0d rtl_gate %0d differ %0d",
                   NAME, cycles, either, 0, either, gate, gate, gate, miss, rtl, differ);
endmodule

module duty_monitor;
`define DUTY_SLICE(s) \
    duty_slice #(.SLICE(s)) u_duty``s ( \
        .clk (pds_tb.clk), .rst_n (pds_tb.rst_n), \
        .bank_read_enable (`SLICE_ARB(s).bank_read_enable), .bank_write_enable (`SLICE_ARB(s).bank_write_enable), \
        .shared_read_enable (`SLICE_ARB(s).shared_read_enable), .shared_write_enable (`SLICE_ARB(s).shared_write_enable), \
        .a_valid (`SLICE_A(s).head_valid), .a_addr (`SLICE_A(s).head_addr), \
        .b_valid (`SLICE_B(s).head_valid), .b_addr (`SLICE_B(s).head_addr), \
        .wb_slot_valid (`SLICE_ARB(s).wb_slot_valid), .wb_head_addr (`SLICE_ARB(s).wb_head_addr), \
        .wb_head_mask (`SLICE_ARB(s).wb_head_mask), .queue_valid (`SLICE_ARB(s).queue_valid), \
        .queue_mask (`SLICE_ARB(s).queue_mask), .shared_queue_mask (`SLICE_ARB(s).shared_queue_mask), \
        .bank_clock_enable (pds_tb.dut.u_slice``s.bank_clock_enable), \
        .shared_clock_enable (pds_tb.dut.u_slice``s.shared_clock_enable));
    `DUTY_SLICE(0)
    `DUTY_SLICE(1)
    `DUTY_SLICE(2)
    `DUTY_SLICE(3)

    // The stores: the core running, or a request at the head of the intake.
    duty_store #(.NAME("u_seq.u_control.u_program_store")) u_program (
        .clk (pds_tb.clk), .ce (pds_tb.dut.u_seq.u_control.u_program_store.ce_in),
        .gate_condition (pds_tb.dut.u_seq.u_control.core_running | pds_tb.dut.u_seq.u_control.u_mmio.head_valid),
        .clock_enable (pds_tb.dut.u_seq.u_control.u_program_store.clock_enable));
    duty_store #(.NAME("u_seq.u_control.u_descriptor_store")) u_descriptor (
        .clk (pds_tb.clk), .ce (pds_tb.dut.u_seq.u_control.u_descriptor_store.ce_in),
        .gate_condition (pds_tb.dut.u_seq.u_control.core_running | pds_tb.dut.u_seq.u_control.u_mmio.head_valid),
        .clock_enable (pds_tb.dut.u_seq.u_control.u_descriptor_store.clock_enable));
endmodule
