`timescale 1ns/1ps

// Base registers written and read back at the ports of pds_top (Interface specification, Task stream,
// readback items 3 and 4). Each of the eight registers is written with a value of its own and then with its
// complement, so every one of the 320 bits is read back as 0 and as 1 through both items, and a value read
// from the wrong register shows. A round of random values follows, and a core reset alone must clear every
// register to 0. Fields that the packets do not list (base packet bits 59 and 55:40, readback index bits
// 7:3) carry nonzero values throughout.
module base_readback_tb;

    localparam int CYCLE_LIMIT = 20000;
    localparam int REGISTERS = 8;

    `include "top_bench_ports.svh"

    // MONITOR STATE
    int          headers = 0;
    int          checked_words = 0;
    logic [31:0] status_expect [$];
    bit          data_next = 1'b0;             // the next status transfer must be a readback's data
    logic [39:0] base_model [REGISTERS];       // what each base register must hold

    // TRANSFER MONITOR
    // Sampling is off throughout (its reset setting), so every status word is a readback header or its data.
    always @(posedge clk) begin
        if (rst_n && launch_valid)
            fail($sformatf("launch word 0x%08h with no task sent", launch_data));
        if (rst_n && axi_arvalid)
            fail($sformatf("AXI read request at 0x%010h with no task sent", axi_araddr));

        check_status_hold();

        if (rst_n && status_valid && status_ready) begin
            if (status_expect.size() == 0)
                fail($sformatf("status word 0x%08h with no readback outstanding", status_data));
            else if (status_data != status_expect[0])
                fail($sformatf("%s 0x%08h, expected 0x%08h", data_next ? "data word" : "status word",
                               status_data, status_expect[0]));
            else
                checked_words++;
            if (status_expect.size() > 0)
                void'(status_expect.pop_front());
            if (!data_next)
                headers++;
            data_next = !data_next;
        end

        next_cycle();
    end

    // STIMULUS STEPS
    task automatic wait_readbacks(input string what, input int limit);
        int start;
        start = cycle;
        while (status_expect.size() > 0) begin
            @(negedge clk);
            if (cycle - start > limit) begin
                fail($sformatf("%s: %0d status words still outstanding", what, status_expect.size()));
                status_expect.delete();
                data_next = 1'b0;
                return;
            end
        end
    endtask

    task automatic write_bases(input logic [39:0] values [REGISTERS]);
        logic [63:0] words [$];
        for (int index = 0; index < REGISTERS; index++) begin
            words.push_back(base_word(index, values[index]));
            base_model[index] = values[index];
        end
        send_words(words);
    endtask

    // Both items of every register, in an order of its own each time, with an index whose bits 7:3 vary.
    task automatic read_bases(input string what);
        logic [63:0] words [$];
        int          order [REGISTERS];
        logic [7:0]  index;
        for (int number = 0; number < REGISTERS; number++)
            order[number] = number;
        order.shuffle();
        foreach (order[number]) begin
            index = {5'($urandom), 3'(order[number])};
            for (int item = 3; item <= 4; item++) begin
                status_expect.push_back({2'd2, 19'd0, 3'(item), index});
                status_expect.push_back(item == 3 ? base_model[order[number]][31:0]
                                                  : {24'd0, base_model[order[number]][39:32]});
                words.push_back(readback_word(item, index));
            end
        end
        send_words(words);
        wait_readbacks(what, 2000);
    endtask

    // SEQUENCE
    initial begin
        logic [39:0] values [REGISTERS];

        // reset; every register reads 0
        start_bench();
        foreach (base_model[index])
            base_model[index] = 40'd0;
        read_bases("reads after reset");

        // A value of each register's own, then its complement. Bit 39 and bit 0 are set in one of the two.
        foreach (values[index])
            values[index] = {8'(8'h81 ^ (index * 8'h13)), 32'h5a3c_96e1 ^ {4{8'(index * 8'h25)}}};
        write_bases(values);
        read_bases("reads of the first values");
        foreach (values[index])
            values[index] = ~values[index];
        write_bases(values);
        read_bases("reads of the complements");

        // Random values, read back under random backpressure on the status stream.
        foreach (values[index])
            values[index] = {8'($urandom), 32'($urandom)};
        write_bases(values);
        fork
            random_status_ready();
        join_none
        read_bases("reads of random values with backpressure");
        disable fork;
        @(negedge clk);
        status_ready = 1'b1;

        // One register written alone must leave the other seven as they are.
        values[5] = ~values[5];
        send_words('{base_word(5, values[5])});
        base_model[5] = values[5];
        read_bases("reads after one register is written");

        // Core reset alone clears the base registers (Interface specification, Clocks and resets).
        wait_cycles(10);
        rst_n = 1'b0;
        wait_cycles(8);
        rst_n = 1'b1;
        wait_cycles(20);
        foreach (base_model[index])
            base_model[index] = 40'd0;
        read_bases("reads after a core reset");

        wait_cycles(50);
        if (status_expect.size() != 0 || data_next)
            fail("status words still outstanding at the end");
        if (headers != 6 * 2 * REGISTERS)
            fail($sformatf("%0d readback headers, expected %0d", headers, 6 * 2 * REGISTERS));
        $display("bench: %0d headers, %0d status words as expected, in %0d cycles", headers, checked_words, cycle);
        end_bench();
    end

endmodule
