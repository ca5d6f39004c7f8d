// Ports, clocks and resets of pds_top for the extra benches of pds_top, with the steps that each of them
// uses. Included inside a bench module, which sets CYCLE_LIMIT and whose monitor calls check_status_hold and
// then next_cycle at every rising edge of clk.

    real period_ns = 1.111;
    int  seed = 1;

    // CLOCKS AND RESETS
    logic clk = 1'b0;
    logic sensor_clk = 1'b0;
    logic rst_n = 1'b0;
    logic sensor_rst_n = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial forever #5.0 sensor_clk = ~sensor_clk;

    // DESIGN PORTS
    logic          task_valid = 1'b0;
    wire           task_ready;
    logic [63:0]   task_data = '0;
    wire           status_valid;
    logic          status_ready = 1'b0;
    wire  [31:0]   status_data;
    wire           launch_valid;
    logic          launch_ready = 1'b0;
    wire  [31:0]   launch_data;
    wire           axi_arvalid;
    wire  [39:0]   axi_araddr;
    wire  [7:0]    axi_arlen;
    wire  [2:0]    axi_arsize;
    wire  [1:0]    axi_arburst;
    wire  [3:0]    axi_arid;
    wire           axi_rready;
`ifdef TOP_BENCH_AXI_MEMORY                   // defined by a bench whose axi_mem drives these
    wire           axi_arready;
    wire           axi_rvalid;
    wire  [127:0]  axi_rdata;
    wire  [3:0]    axi_rid;
    wire  [1:0]    axi_rresp;
    wire           axi_rlast;
`else
    wire           axi_arready = 1'b1;
    wire           axi_rvalid = 1'b0;
    wire  [127:0]  axi_rdata = '0;
    wire  [3:0]    axi_rid = '0;
    wire  [1:0]    axi_rresp = '0;
    wire           axi_rlast = 1'b0;
`endif
    wire  [3:0]    ex_rda_ready;
    wire  [511:0]  ex_rda_data;
    wire  [3:0]    ex_rda_rvalid;
    wire  [3:0]    ex_rdb_ready;
    wire  [511:0]  ex_rdb_data;
    wire  [3:0]    ex_rdb_rvalid;
    wire  [3:0]    ex_wb_ready;
    wire  [26:0]   scan_out;
    wire           alarm;

    pds_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .sensor_clk    (sensor_clk),
        .sensor_rst_n  (sensor_rst_n),
        .scan_en       (1'b0),
        .scan_in       (27'd0),
        .scan_out      (scan_out),
        .task_valid    (task_valid),
        .task_ready    (task_ready),
        .task_data     (task_data),
        .status_valid  (status_valid),
        .status_ready  (status_ready),
        .status_data   (status_data),
        .launch_valid  (launch_valid),
        .launch_ready  (launch_ready),
        .launch_data   (launch_data),
        .axi_arvalid   (axi_arvalid),
        .axi_arready   (axi_arready),
        .axi_araddr    (axi_araddr),
        .axi_arlen     (axi_arlen),
        .axi_arsize    (axi_arsize),
        .axi_arburst   (axi_arburst),
        .axi_arid      (axi_arid),
        .axi_rvalid    (axi_rvalid),
        .axi_rready    (axi_rready),
        .axi_rdata     (axi_rdata),
        .axi_rid       (axi_rid),
        .axi_rresp     (axi_rresp),
        .axi_rlast     (axi_rlast),
        .ex_rda_valid  (4'd0),
        .ex_rda_ready  (ex_rda_ready),
        .ex_rda_addr   (36'd0),
        .ex_rda_data   (ex_rda_data),
        .ex_rda_rvalid (ex_rda_rvalid),
        .ex_rdb_valid  (4'd0),
        .ex_rdb_ready  (ex_rdb_ready),
        .ex_rdb_addr   (36'd0),
        .ex_rdb_data   (ex_rdb_data),
        .ex_rdb_rvalid (ex_rdb_rvalid),
        .ex_wb_valid   (4'd0),
        .ex_wb_ready   (ex_wb_ready),
        .ex_wb_addr    (32'd0),
        .ex_wb_mask    (16'd0),
        .ex_wb_data    (512'd0),
        .alarm         (alarm)
    );

    // MONITOR STATE AND STEPS
    int cycle = 0;
    int errors = 0;
    int task_transfers = 0;
    bit held = 1'b0;                        // status word offered and not taken in the previous cycle
    logic [31:0] held_data;

    always @(posedge clk)
        if (task_valid && task_ready)
            task_transfers++;

    // Port rule on the status stream: valid holds, with stable data, until its transfer. Called at every
    // rising edge by the bench's monitor.
    task automatic check_status_hold();
        if (rst_n && held && !status_valid)
            fail("status_valid withdrawn before its transfer");
        if (rst_n && held && status_valid && status_data != held_data)
            fail($sformatf("status word changed from 0x%08h to 0x%08h while waiting", held_data, status_data));
        held = status_valid && !status_ready;
        held_data = status_data;
    endtask

    // The end of the monitor's cycle, with the bench's watchdog (CYCLE_LIMIT, a parameter of the bench).
    task automatic next_cycle();
        if (cycle > CYCLE_LIMIT) begin
            $display("BENCH FAIL watchdog: still running after %0d cycles", cycle);
            $finish;
        end
        cycle++;
    endtask

    task automatic fail(string what);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, what);
        if (errors >= 10) begin
            $display("BENCH FAIL after %0d errors", errors);
            $finish;
        end
    endtask

    // PACKET WORDS (Interface specification, Task stream)
    function automatic logic [63:0] program_word(input int first, input int count);
        return {4'd2, 43'd0, 9'(count), 8'(first)};
    endfunction

    function automatic logic [63:0] task_word(input int entry, input logic [31:0] argument);
        return {4'd1, 8'd0, 8'd0, 12'(entry), argument};
    endfunction

    // Type 4: index in bits 58:56, byte address in 39:0. Bit 59 and bits 55:40 are not fields and carry
    // random values.
    function automatic logic [63:0] base_word(input int index, input logic [39:0] value);
        return {4'd4, 1'b1, 3'(index), 16'($urandom), value};
    endfunction

    // Type 6: item in bits 10:8, index in 7:0.
    function automatic logic [63:0] readback_word(input int item, input int index);
        return {4'd6, 49'd0, 3'(item), 8'(index)};
    endfunction

    task automatic send_words(input logic [63:0] words [$]);
        int count;
        count = task_transfers;
        @(negedge clk);
        foreach (words[i]) begin
            task_valid = 1'b1;
            task_data = words[i];
            do
                @(negedge clk);
            while (task_transfers == count);
            count = task_transfers;
        end
        task_valid = 1'b0;
    endtask

    task automatic wait_cycles(input int count);
        repeat (count)
            @(negedge clk);
    endtask

    // Seeds the bench's random numbers from +seed, holds both resets for 48 cycles and readies the outputs
    // 20 cycles after their release.
    task automatic start_bench();
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        wait_cycles(48);
        rst_n = 1'b1;
        sensor_rst_n = 1'b1;
        wait_cycles(20);
        status_ready = 1'b1;
        launch_ready = 1'b1;
    endtask

    // Random back-pressure on the status stream, until the fork that runs it is disabled.
    task automatic random_status_ready();
        forever begin
            @(negedge clk);
            status_ready = $urandom_range(0, 1);
        end
    endtask

    task automatic end_bench();
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask
