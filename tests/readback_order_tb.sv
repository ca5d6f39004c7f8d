`timescale 1ns/1ps

module readback_order_tb;

    localparam int ITERATIONS = 400;        // loop count of the long program, two instructions each
    localparam int CYCLE_LIMIT = 30000;
    localparam int THRESHOLD = 12'h800;
    localparam logic [31:0] DESCRIPTOR_6 = 32'h5a5a_0006;
    localparam logic [31:0] DESCRIPTOR_7 = 32'hc0de_0007;

    `include "top_bench_ports.svh"

    // PROGRAMS
    // Words 0 to 2 count x5 down from ITERATIONS and then write x10 to LAUNCH. Word 4 writes LAUNCH at once.
    localparam logic [31:0] LUI_X31 = 32'h0000_2fb7;                    // lui x31, 2
    localparam logic [31:0] LOAD_X5 = {12'(ITERATIONS), 20'h00293};     // addi x5, x0, ITERATIONS
    localparam logic [31:0] COUNT_X5 = 32'hfff2_8293;                   // addi x5, x5, -1
    localparam logic [31:0] LOOP_BACK = 32'hfe02_9ee3;                  // bne x5, x0, -4
    localparam logic [31:0] WRITE_LAUNCH = 32'h00af_a623;               // sw x10, 12(x31)
    localparam logic [31:0] NOP = 32'h0000_0013;
    localparam int LONG_ENTRY = 12'h000;
    localparam int SHORT_ENTRY = 12'h020;

    // MONITOR STATE
    int          last_task_cycle = 0;
    int          previous_task_cycle = 0;
    int          launches = 0;
    logic [31:0] launch_expect [$];
    logic [31:0] status_expect [$];
    bit          data_next = 1'b0;             // the next status transfer must be a readback's data
    bit          data_due = 1'b0;              // a header left in the previous cycle
    int          headers = 0;
    int          last_header_cycle = 0;
    int          samples_seen = 0;
    int          sample_base = 0;              // sensor samples that the lag check no longer counts
    bit          lag_check = 1'b0;
    bit          header_allowed = 1'b1;

    // TRANSFER MONITOR
    always @(posedge clk) begin
        int lag;

        if (task_valid && task_ready) begin
            previous_task_cycle = last_task_cycle;
            last_task_cycle = cycle;
        end

        if (launch_valid && launch_ready) begin
            launches++;
            if (launch_expect.size() == 0)
                fail($sformatf("launch word 0x%08h with no task outstanding", launch_data));
            else if (launch_data != launch_expect[0])
                fail($sformatf("launch word 0x%08h, expected 0x%08h", launch_data, launch_expect[0]));
            if (launch_expect.size() > 0)
                void'(launch_expect.pop_front());
        end

        check_status_hold();

        if (data_due && status_ready && !status_valid)
            fail("readback data word not offered in the cycle after its header");
        data_due = 1'b0;

        if (rst_n && status_valid && status_ready) begin
            if (data_next) begin
                if (status_expect.size() == 0)
                    fail($sformatf("data word 0x%08h with no readback outstanding", status_data));
                else if (status_data != status_expect[0])
                    fail($sformatf("data word 0x%08h, expected 0x%08h", status_data, status_expect[0]));
                if (status_expect.size() > 0)
                    void'(status_expect.pop_front());
                data_next = 1'b0;
            end else if (status_data[31:30] == 2'd2) begin
                if (!header_allowed)
                    fail($sformatf("readback header 0x%08h while an earlier task cannot have ended", status_data));
                if (status_expect.size() == 0)
                    fail($sformatf("readback header 0x%08h with no readback outstanding", status_data));
                else if (status_data != status_expect[0])
                    fail($sformatf("readback header 0x%08h, expected 0x%08h", status_data, status_expect[0]));
                if (status_expect.size() > 0)
                    void'(status_expect.pop_front());
                headers++;
                last_header_cycle = cycle;
                data_next = 1'b1;
                data_due = 1'b1;
            end else if (status_data[31:30] == 2'd1) begin
                samples_seen++;
                if (status_data[29:23] != '0)
                    fail($sformatf("sample word 0x%08h has bits 29:23 set", status_data));
                if (status_data[11:0] != pds_sensor_pkg::temperature_code[11:0]
                        || status_data[21:12] != pds_sensor_pkg::voltage_code[9:0])
                    fail($sformatf("sample word 0x%08h carries the wrong codes", status_data));
                if (status_data[22] != (int'(status_data[11:0]) >= THRESHOLD))
                    fail($sformatf("sample word 0x%08h has the wrong alarm bit", status_data));
            end else begin
                fail($sformatf("status word 0x%08h is neither a readback header nor a sample", status_data));
            end
        end

        // Samples returned by the sensor and not yet on the stream. With status_ready high, one can be in
        // the crossing or the output register, and any more means one was dropped.
        lag = int'(pds_sensor_pkg::sample_count) - sample_base - samples_seen;
        if (lag_check && lag > 1) begin
            fail($sformatf("%0d sensor samples behind the status stream", lag));
            sample_base++;
        end

        next_cycle();
    end

    // STIMULUS STEPS
    function automatic logic [63:0] settings_word(input int configuration, input int sampling, input int interval);
        return {4'd5, 32'd0, 12'(THRESHOLD), 8'(interval), 3'd0, 1'(sampling), 4'(configuration)};
    endfunction

    function automatic logic [31:0] settings_value(input int configuration, input int sampling, input int interval);
        return {4'd0, 12'(THRESHOLD), 8'(interval), 3'd0, 1'(sampling), 4'(configuration)};
    endfunction

    task automatic expect_readback(input int item, input int index, input logic [31:0] value);
        status_expect.push_back({2'd2, 19'd0, 3'(item), 8'(index)});
        status_expect.push_back(value);
    endtask

    task automatic wait_readbacks(input string what, input int limit);
        int start;
        start = cycle;
        while (status_expect.size() > 0 || launch_expect.size() > 0) begin
            @(negedge clk);
            if (cycle - start > limit) begin
                fail($sformatf("%s: %0d status words and %0d launches still outstanding", what,
                               status_expect.size(), launch_expect.size()));
                return;
            end
        end
    endtask

    task automatic wait_samples(input int count, input int limit);
        int target;
        int start;
        target = samples_seen + count;
        start = cycle;
        while (samples_seen < target) begin
            @(negedge clk);
            if (cycle - start > limit) begin
                fail($sformatf("no sample for %0d cycles", limit));
                return;
            end
        end
    endtask

    // A long task, then a readback in the next transfer. The header must wait for the program, while the
    // samples of that time come out.
    task automatic readback_behind_task(input int item, input int index, input logic [31:0] value,
                                        input logic [31:0] argument);
        int samples_before;
        int task_cycle;
        samples_before = samples_seen;
        launch_expect.push_back(argument);
        expect_readback(item, index, value);
        send_words('{task_word(LONG_ENTRY, argument), readback_word(item, index)});
        task_cycle = previous_task_cycle;
        wait_readbacks($sformatf("item %0d readback behind a task", item), 4 * ITERATIONS + 2000);
        if (last_header_cycle - task_cycle < 2 * ITERATIONS)
            fail($sformatf("item %0d header %0d cycles after the task, before its program of %0d loops can end",
                           item, last_header_cycle - task_cycle, ITERATIONS));
        if (samples_seen - samples_before < (last_header_cycle - task_cycle) / 160)
            fail($sformatf("%0d samples in the %0d cycles that the item %0d readback waited",
                           samples_seen - samples_before, last_header_cycle - task_cycle, item));
        $display("bench: item %0d header %0d cycles after its task, %0d samples meanwhile", item,
                 last_header_cycle - task_cycle, samples_seen - samples_before);
    endtask

    // Readback A's data word and then readback B's header wait in turn while status_ready is low, and a sample
    // reaches the clk domain meanwhile. Once status_ready rises, B's header and data must both leave before
    // the sample, and the sample must not be lost.
    task automatic readback_against_sample();
        int seen;
        int start;
        seen = samples_seen;
        while (samples_seen == seen)
            @(negedge clk);
        wait_cycles(90);
        status_ready = 1'b0;
        expect_readback(0, 7, DESCRIPTOR_7);
        expect_readback(0, 6, DESCRIPTOR_6);
        send_words('{readback_word(0, 7), readback_word(0, 6)});
        while (!status_valid)
            @(negedge clk);
        status_ready = 1'b1;
        @(negedge clk);
        status_ready = 1'b0;
        start = cycle;
        while (int'(pds_sensor_pkg::sample_count) - sample_base - samples_seen < 1 || cycle - start < 30)
            @(negedge clk);
        wait_cycles(12);
        if (headers != 7 || status_expect.size() != 3)
            fail("readbacks A and B not waiting as planned behind status_ready");
        seen = samples_seen;
        status_ready = 1'b1;
        wait_readbacks("readbacks against a sample", 200);
        wait_cycles(3);
        if (samples_seen != seen + 1)
            fail($sformatf("%0d samples with the readbacks, expected the one that waited", samples_seen - seen));
        wait_samples(2, 400);
    endtask

    // SEQUENCE
    initial begin
        int item;
        int index;
        logic [31:0] value;

        start_bench();

        // programs and descriptors
        send_words('{program_word(0, 5),
                     {LOAD_X5, LUI_X31},
                     {LOOP_BACK, COUNT_X5},
                     {NOP, WRITE_LAUNCH},
                     {NOP, NOP},
                     {WRITE_LAUNCH, LUI_X31},
                     {4'd3, 43'd0, 9'd2, 8'd6},
                     {DESCRIPTOR_7, DESCRIPTOR_6}});

        // idle readbacks
        expect_readback(0, 7, DESCRIPTOR_7);
        expect_readback(2, 1, LOOP_BACK);
        send_words('{readback_word(0, 7), readback_word(2, 1)});
        wait_readbacks("idle readbacks", 500);

        // sampling on, and the settings read back
        expect_readback(5, 0, settings_value(3, 1, 0));
        send_words('{settings_word(3, 1, 0), readback_word(5, 0)});
        wait_readbacks("settings readback", 1000);
        wait_samples(2, 1000);
        lag_check = 1'b1;

        // readbacks behind a running program
        readback_behind_task(0, 7, DESCRIPTOR_7, 32'h1234_0001);
        readback_behind_task(5, 0, settings_value(3, 1, 0), 32'h1234_0002);

        // Four tasks fill the slots while the scheduler waits, so the fifth cannot start and the readback
        // behind it cannot take effect.
        launch_ready = 1'b0;
        for (int number = 0; number < 5; number++) begin
            launch_expect.push_back(32'h5100_0000 + number);
            send_words('{task_word(SHORT_ENTRY, 32'h5100_0000 + number)});
        end
        expect_readback(0, 6, DESCRIPTOR_6);
        header_allowed = 1'b0;
        send_words('{readback_word(0, 6)});
        wait_cycles(800);
        if (launches != 2)
            fail($sformatf("%0d launches before the scheduler is ready", launches - 2));
        header_allowed = 1'b1;
        @(negedge clk);
        launch_ready = 1'b1;
        wait_readbacks("readback behind a task waiting for a slot", 1000);

        readback_against_sample();

        // Random backpressure on the status stream. No sample waits near a sample interval, so none may be
        // dropped here either.
        fork
            random_status_ready();
        join_none
        for (int number = 0; number < 12; number++) begin
            item = number % 4 == 3 ? 5 : number % 3;
            index = item == 0 ? 6 + number % 2 : 1;
            value = item == 5 ? settings_value(3, 1, 0) :
                    item == 0 ? (index == 7 ? DESCRIPTOR_7 : DESCRIPTOR_6) :
                    item == 1 ? COUNT_X5 : LOOP_BACK;
            expect_readback(item, index, value);
            send_words('{readback_word(item, index)});
            wait_cycles($urandom_range(0, 120));
        end
        wait_readbacks("readbacks with backpressure", 5000);
        disable fork;
        @(negedge clk);
        status_ready = 1'b1;
        wait_cycles(200);

        if (status_expect.size() != 0 || data_next)
            fail("readback words still outstanding at the end");
        if (headers != 20)
            fail($sformatf("%0d readback headers, expected 20", headers));
        $display("bench: %0d headers, %0d samples, %0d launches in %0d cycles", headers, samples_seen, launches, cycle);
        end_bench();
    end

endmodule
