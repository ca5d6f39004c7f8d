`timescale 1ns/1ps

// MACRO ACTIVITY RECORD
// Shared by the bench and the probes bound into the macros, so that the bench never names a path
// inside the slice. Flattened netlists rename the macro instances.
package slice_gate_pkg;

    localparam int MACROS = 9;              // bank b half h is 2b+h, the shared copy is 8

    bit [MACROS-1:0] allowed = '0;          // macros that may see a clock edge now
    bit              armed = 1'b0;
    int              rclk_edges [MACROS];
    int              wclk_edges [MACROS];
    int              macro_reads [MACROS];
    int              macro_writes [MACROS];
    int              strays = 0;
    int              probes = 0;
    bit [MACROS-1:0] probed = '0;

    // Instance paths look like "...g_bank[2].g_half[1].u_ram.u_macro..." in RTL and escaped or
    // mangled in a netlist, so only the digit after each block name is taken.
    function automatic int digit_after(string path, string name);
        for (int i = 0; i + name.len() <= path.len(); i++) begin
            if (path.substr(i, i + name.len() - 1) == name) begin
                for (int j = i + name.len(); j < path.len(); j++) begin
                    if (path[j] >= "0" && path[j] <= "9")
                        return path[j] - "0";
                end
            end
        end
        return -1;
    endfunction

    function automatic bit contains(string path, string name);
        for (int i = 0; i + name.len() <= path.len(); i++)
            if (path.substr(i, i + name.len() - 1) == name)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic int macro_index(string path);
        int bank;
        int half;
        if (contains(path, "u_shared_ram"))
            return 8;
        bank = digit_after(path, "g_bank");
        half = digit_after(path, "g_half");
        if (bank < 0 || bank > 3 || half < 0 || half > 1)
            return -1;
        return 2 * bank + half;
    endfunction

    function automatic string macro_name(int index);
        if (index == 8)
            return "shared";
        return $sformatf("bank %0d half %0d", index / 2, index % 2);
    endfunction

    task automatic clock_edge(int index, bit write_pin, bit enable, string path);
        if (index < 0 || !armed)
            return;
        if (write_pin) begin
            wclk_edges[index]++;
            if (enable)
                macro_writes[index]++;
        end else begin
            rclk_edges[index]++;
            if (enable)
                macro_reads[index]++;
        end
        if (!allowed[index]) begin
            strays++;
            if (strays <= 10)
                $display("ERROR at %0t: %s edge on macro %s (%s), allowed %09b", $realtime,
                         write_pin ? "wclk" : "rclk", macro_name(index), path, allowed);
        end
    endtask

endpackage

// MACRO PROBE
module slice_gate_probe (
    input wire rclk,
    input wire wclk,
    input wire ren,
    input wire wen
);
    import slice_gate_pkg::*;

    string path;
    int    index = -1;

    initial begin
        path = $sformatf("%m");
        index = macro_index(path);
        probes++;
        if (index < 0) begin
            strays++;
            $display("ERROR: probe %s names no slice macro", path);
        end else if (probed[index]) begin
            strays++;
            $display("ERROR: probe %s is a second probe of macro %s", path, macro_name(index));
        end else begin
            probed[index] = 1'b1;
        end
    end

    always @(posedge rclk)
        clock_edge(index, 1'b0, ren, path);

    always @(posedge wclk)
        clock_edge(index, 1'b1, wen, path);

endmodule

bind fakeregfile_64x64 slice_gate_probe u_gate_probe (.rclk(rclk), .wclk(wclk), .ren(ren_in), .wen(wen_in));
bind fakeregfile_128x64 slice_gate_probe u_gate_probe (.rclk(rclk), .wclk(wclk), .ren(ren_in), .wen(wen_in));

module slice_gate_tb;
    import slice_gate_pkg::*;

    localparam int DRAIN = 20;              // cycles a phase's macros may still clock after its last transfer
    localparam int QUIET = 10;              // cycles with no macro allowed between phases
    localparam int OPERATIONS = 4;          // transfers of each phase
    localparam int CYCLE_LIMIT = 20000;

    real period_ns = 1.111;
    int  seed = 1;

    // CLOCK AND DUT
    logic clk = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    logic         rst_n = 1'b0;
    logic         scan_en = 1'b0;
    logic [4:0]   scan_in = 5'd0;
    wire  [4:0]   scan_out;

    logic         rda_valid = 1'b0;
    wire          rda_ready;
    logic [8:0]   rda_addr = 9'd0;
    wire  [127:0] rda_data;
    wire          rda_rvalid;
    logic         rdb_valid = 1'b0;
    wire          rdb_ready;
    logic [8:0]   rdb_addr = 9'd0;
    wire  [127:0] rdb_data;
    wire          rdb_rvalid;
    logic         wb_valid = 1'b0;
    wire          wb_ready;
    logic [7:0]   wb_addr = 8'd0;
    logic [3:0]   wb_mask = 4'd0;
    logic [127:0] wb_data = 128'd0;
    logic         wn_valid = 1'b0;
    logic         wn_shared = 1'b0;
    logic [7:0]   wn_addr = 8'd0;
    logic [3:0]   wn_mask = 4'd0;
    logic [127:0] wn_data = 128'd0;
    logic [1:0]   wn_slot = 2'd0;
    wire  [4:0]   wn_credit;
    wire  [9:0]   wn_credit_slot;

    pds_slice dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .ex_rda_valid   (rda_valid),
        .ex_rda_ready   (rda_ready),
        .ex_rda_addr    (rda_addr),
        .ex_rda_data    (rda_data),
        .ex_rda_rvalid  (rda_rvalid),
        .ex_rdb_valid   (rdb_valid),
        .ex_rdb_ready   (rdb_ready),
        .ex_rdb_addr    (rdb_addr),
        .ex_rdb_data    (rdb_data),
        .ex_rdb_rvalid  (rdb_rvalid),
        .ex_wb_valid    (wb_valid),
        .ex_wb_ready    (wb_ready),
        .ex_wb_addr     (wb_addr),
        .ex_wb_mask     (wb_mask),
        .ex_wb_data     (wb_data),
        .wn_valid       (wn_valid),
        .wn_shared      (wn_shared),
        .wn_addr        (wn_addr),
        .wn_mask        (wn_mask),
        .wn_data        (wn_data),
        .wn_slot        (wn_slot),
        .wn_credit      (wn_credit),
        .wn_credit_slot (wn_credit_slot)
    );

    // TRANSFER MONITOR
    int cycle = 0;
    int errors = 0;
    bit fire_a;
    bit fire_b;
    bit fire_wb;
    int operands [2] = '{0, 0};
    int credits_back = 0;
    logic [1:0] slots_sent [5][16];         // slots of rows sent to each queue, in order
    int         rows_sent [5] = '{default: 0};
    int         rows_credited [5] = '{default: 0};

    task automatic fail(string what);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, what);
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
        fire_a = rda_valid && rda_ready;
        fire_b = rdb_valid && rdb_ready;
        fire_wb = wb_valid && wb_ready;
        if (rst_n) begin
            if (rda_rvalid)
                operands[0]++;
            if (rdb_rvalid)
                operands[1]++;
            credits_back += $countones(wn_credit);
            for (int q = 0; q < 5; q++) begin
                if (wn_credit[q] && rows_credited[q] == rows_sent[q]) begin
                    fail($sformatf("credit from empty queue %0d", q));
                end else if (wn_credit[q]) begin
                    logic [1:0] slot;
                    slot = slots_sent[q][rows_credited[q] % 16];
                    rows_credited[q]++;
                    if (wn_credit_slot[2*q +: 2] != slot)
                        fail($sformatf("queue %0d credit slot %0d, expected %0d", q, wn_credit_slot[2*q +: 2], slot));
                end
            end
        end
        if (cycle > CYCLE_LIMIT) begin
            $display("BENCH FAIL watchdog: still running after %0d cycles", cycle);
            $finish;
        end
    end

    // DRIVERS
    // Inputs change at the falling edge only, so the activity record never sees a change of phase
    // at the edge it counts.
    task automatic step(int n = 1);
        repeat (n) @(negedge clk);
    endtask

    function automatic logic [7:0] temporary(int bank);
        return {6'($urandom_range(63)), 2'(bank)};
    endfunction

    function automatic logic [3:0] lanes_in_half(int half, int k);
        logic [1:0] pair;
        pair = 2'(k % 3 + 1);
        return half == 0 ? {2'b00, pair} : {pair, 2'b00};
    endfunction

    // Every transfer needs one edge of each macro it reads or writes. A phase keeps its macros'
    // transfers in separate cycles, so the expected edges are the sum of them.
    int expected_reads [MACROS];
    int expected_writes [MACROS];
    int reads_offered [2] = '{0, 0};
    int rows_offered = 0;

    task automatic expect_macro(int index, bit write);
        allowed[index] = 1'b1;
        if (write)
            expected_writes[index]++;
        else
            expected_reads[index]++;
    endtask

    task automatic offer_read(int port, logic [8:0] addr);
        if (port == 0) begin
            rda_valid = 1'b1;
            rda_addr = addr;
        end else begin
            rdb_valid = 1'b1;
            rdb_addr = addr;
        end
        reads_offered[port]++;
        if (addr[8]) begin
            expect_macro(8, 1'b0);
        end else begin
            expect_macro(2 * addr[1:0], 1'b0);
            expect_macro(2 * addr[1:0] + 1, 1'b0);
        end
    endtask

    task automatic offer_writeback(logic [7:0] addr, logic [3:0] mask);
        wb_valid = 1'b1;
        wb_addr = addr;
        wb_mask = mask;
        wb_data = {$urandom, $urandom, $urandom, $urandom};
        for (int half = 0; half < 2; half++)
            if (mask[2*half +: 2] != 2'b00)
                expect_macro(2 * addr[1:0] + half, 1'b1);
    endtask

    // Each queue starts a phase empty and receives fewer rows than its credits.
    task automatic offer_row(bit shared, logic [7:0] addr, logic [3:0] mask);
        int queue;
        queue = shared ? 4 : int'(addr[1:0]);
        wn_valid = 1'b1;
        wn_shared = shared;
        wn_addr = addr;
        wn_mask = mask;
        wn_data = {$urandom, $urandom, $urandom, $urandom};
        wn_slot = 2'(rows_offered);
        slots_sent[queue][rows_sent[queue] % 16] = wn_slot;
        rows_sent[queue]++;
        rows_offered++;
        if (shared) begin
            expect_macro(8, 1'b1);
        end else begin
            for (int half = 0; half < 2; half++)
                if (mask[2*half +: 2] != 2'b00)
                    expect_macro(2 * addr[1:0] + half, 1'b1);
        end
    endtask

    // rows need no ready, and the other ports hold valid until taken
    task automatic transfer();
        do begin
            step();
            wn_valid = 1'b0;
            if (fire_a)
                rda_valid = 1'b0;
            if (fire_b)
                rdb_valid = 1'b0;
            if (fire_wb)
                wb_valid = 1'b0;
        end while (rda_valid || rdb_valid || wb_valid);
    endtask

    // PHASES
    // The macros that a phase's transfers need may clock, exactly once a transfer, and no other macro
    // at all, until a quiet spell after the drain.
    string phase_name;

    task automatic phase_start(string name);
        phase_name = name;
        allowed = '0;
        for (int m = 0; m < MACROS; m++) begin
            rclk_edges[m] = 0;
            wclk_edges[m] = 0;
            macro_reads[m] = 0;
            macro_writes[m] = 0;
            expected_reads[m] = 0;
            expected_writes[m] = 0;
        end
    endtask

    task automatic phase_end();
        int edges;
        step(DRAIN);
        allowed = '0;
        if (operands[0] != reads_offered[0] || operands[1] != reads_offered[1])
            fail($sformatf("%s: %0d and %0d operands for %0d and %0d reads", phase_name, operands[0], operands[1],
                           reads_offered[0], reads_offered[1]));
        if (credits_back != rows_offered)
            fail($sformatf("%s: %0d credits for %0d rows", phase_name, credits_back, rows_offered));
        for (int m = 0; m < MACROS; m++) begin
            edges = expected_reads[m] + expected_writes[m];
            if (rclk_edges[m] != edges || wclk_edges[m] != edges)
                fail($sformatf("%s: macro %s saw %0d rclk and %0d wclk edges, expected %0d", phase_name,
                               macro_name(m), rclk_edges[m], wclk_edges[m], edges));
            if (macro_reads[m] != expected_reads[m] || macro_writes[m] != expected_writes[m])
                fail($sformatf("%s: macro %s made %0d reads and %0d writes, expected %0d and %0d", phase_name,
                               macro_name(m), macro_reads[m], macro_writes[m], expected_reads[m],
                               expected_writes[m]));
        end
        step(QUIET);
    endtask

    // SEQUENCE
    initial begin
        int other;

        $timeformat(-9, 3, " ns", 0);
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));

        step(4);
        rst_n = 1'b1;
        step(2);
        armed = 1'b1;

        phase_start("idle");
        step(40);
        phase_end();

        for (int port = 0; port < 2; port++) begin
            for (int bank = 0; bank < 4; bank++) begin
                phase_start($sformatf("port %s reads of bank %0d", port == 0 ? "A" : "B", bank));
                for (int k = 0; k < OPERATIONS; k++) begin
                    offer_read(port, {1'b0, temporary(bank)});
                    transfer();
                end
                phase_end();
            end
        end

        for (int bank = 0; bank < 4; bank++) begin
            other = (bank + 1 + $urandom_range(2)) % 4;
            phase_start($sformatf("reads of banks %0d and %0d together", bank, other));
            for (int k = 0; k < OPERATIONS; k++) begin
                offer_read(0, {1'b0, temporary(bank)});
                offer_read(1, {1'b0, temporary(other)});
                transfer();
            end
            phase_end();
        end

        for (int port = 0; port < 2; port++) begin
            phase_start($sformatf("port %s shared reads", port == 0 ? "A" : "B"));
            for (int k = 0; k < OPERATIONS; k++) begin
                offer_read(port, {1'b1, 8'($urandom)});
                transfer();
            end
            phase_end();
        end

        for (int bank = 0; bank < 4; bank++) begin
            for (int half = 0; half < 2; half++) begin
                phase_start($sformatf("writebacks to bank %0d half %0d", bank, half));
                for (int k = 0; k < OPERATIONS; k++) begin
                    offer_writeback(temporary(bank), lanes_in_half(half, k));
                    transfer();
                end
                phase_end();
            end
        end

        for (int bank = 0; bank < 4; bank++) begin
            for (int half = 0; half < 2; half++) begin
                phase_start($sformatf("rows to bank %0d half %0d", bank, half));
                for (int k = 0; k < OPERATIONS; k++) begin
                    offer_row(1'b0, temporary(bank), lanes_in_half(half, k));
                    transfer();
                end
                phase_end();
            end
        end

        // one shared row at a time, since the shared queue holds two
        phase_start("shared rows");
        for (int k = 0; k < OPERATIONS; k++) begin
            offer_row(1'b1, 8'($urandom_range(127)), 4'(k % 3 + 1));
            transfer();
            step();
        end
        phase_end();

        // Writes to one bank while both ports read two others: the written bank's read port must
        // stay off although its clock runs.
        for (int bank = 0; bank < 4; bank++) begin
            phase_start($sformatf("writes to bank %0d with reads of banks %0d and %0d", bank, (bank + 1) % 4,
                                  (bank + 2) % 4));
            for (int k = 0; k < OPERATIONS; k++) begin
                offer_row(1'b0, temporary(bank), 4'hf);
                offer_writeback(temporary(bank), 4'hf);
                offer_read(0, {1'b0, temporary((bank + 1) % 4)});
                offer_read(1, {1'b0, temporary((bank + 2) % 4)});
                transfer();
            end
            phase_end();
        end

        for (int m = 0; m < MACROS; m++)
            if (!probed[m])
                fail($sformatf("no probe on macro %s", macro_name(m)));
        $display("%0d macro probes, %0d stray clock edges, %0d other errors", probes, strays, errors);
        if (errors == 0 && strays == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
