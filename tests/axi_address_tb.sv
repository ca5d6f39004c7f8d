`timescale 1ns/1ps

// Burst commands against the AXI read address channel of pds_top, all 40 bits (Interface specification,
// Sequencer: A = base + offset, each with bits 1:0 cleared, modulo 2^40; a command of N rows reads N x 16
// bytes from A, N+1 beats when A is misaligned, in INCR bursts of at most 16 beats that never cross a 4 KB
// boundary, in order on the engine's ID).
//
// Every burst on the AR channel is compared in full with the bursts that the queued commands give: its first
// burst must start a command not yet started, at that command's first beat, and each later burst on the same
// ID must start where the one before ended, until the command's beats are all requested. The launch must come
// after every beat is requested and returned. The testbench's AXI memory answers the bursts under random
// latency and back-pressure; its data is not checked here, since its image sees address bits 19:4 alone.
//
// Phases: bit 39 set in all eight base registers; each register with a value of its own and then with its
// complement (offset 0), so every base bit 39:4 is seen in the address as 0 and as 1 from every register (bits
// 3:2 in the beat count); an offset and its complement on a zero base; sums that carry into bits 39:20 and one
// that wraps modulo 2^40; commands split at 4 KB boundaries and at 16 beats whose later bursts carry into the
// upper bits; and random tasks under random AR and R back-pressure. At the end every address bit 39:4 must
// have been seen as 0 and as 1 on each of the three engines.
module axi_address_tb;

    localparam int CYCLE_LIMIT = 200000;
    localparam int REGISTERS = 8;
    localparam int ENGINES = 3;
    localparam logic [31:0] SEQ_REGISTERS = 32'h0000_2000;

    `define TOP_BENCH_AXI_MEMORY
    `include "top_bench_ports.svh"

    // COMMANDS OF THE RUNNING TASK, in queue order
    typedef struct {
        logic [39:0] address;                  // A, the command's byte address
        int          beats;                    // rows, plus one when A is misaligned
        int          requested;                // beats requested so far
        int          engine;                   // ID of its bursts, -1 before the first
        int          base;                     // base register index, for messages
    } command_t;

    command_t    commands [$];
    logic [31:0] launch_expect [$];
    logic [39:0] base_model [REGISTERS];       // what each base register holds
    int          active [ENGINES];             // command whose bursts an engine is issuing, -1 for none
    int          last_command [ENGINES];       // last command an engine finished requesting
    logic [39:0] next_address [ENGINES];       // where that engine's next burst must start
    logic [39:0] seen_one [ENGINES];           // address bits seen as 1 on each engine
    logic [39:0] seen_zero [ENGINES];
    int          beats_requested = 0;
    int          bursts_checked = 0;

    // FABRIC: the testbench's AXI memory and protocol monitor. The memory's data is not checked here; the
    // bench reads no row back.
    wire [39:0] beat_address;
    wire [31:0] bursts_outstanding;
    wire [31:0] monitor_errors;
    wire [31:0] monitor_bursts;
    wire [31:0] monitor_beats;

    axi_mem u_mem (
        .clk          (clk),
        .rst_n        (rst_n),
        .arvalid      (axi_arvalid),
        .arready      (axi_arready),
        .araddr       (axi_araddr),
        .arlen        (axi_arlen),
        .arid         (axi_arid),
        .rvalid       (axi_rvalid),
        .rready       (axi_rready),
        .rdata        (axi_rdata),
        .rid          (axi_rid),
        .rresp        (axi_rresp),
        .rlast        (axi_rlast),
        .beat_address (beat_address),
        .outstanding  (bursts_outstanding)
    );

    axi_monitor u_monitor (
        .clk     (clk),
        .rst_n   (rst_n),
        .arvalid (axi_arvalid),
        .arready (axi_arready),
        .araddr  (axi_araddr),
        .arlen   (axi_arlen),
        .arsize  (axi_arsize),
        .arburst (axi_arburst),
        .arid    (axi_arid),
        .rvalid  (axi_rvalid),
        .rready  (axi_rready),
        .rdata   (axi_rdata),
        .rid     (axi_rid),
        .rresp   (axi_rresp),
        .rlast   (axi_rlast),
        .errors  (monitor_errors),
        .bursts  (monitor_bursts),
        .beats   (monitor_beats)
    );

    // A burst on the AR channel against the commands of the running task.
    task automatic check_burst(input logic [39:0] address, input int beats, input int id);
        int found;
        string where;
        where = $sformatf("burst at 0x%010h of %0d beats on ID %0d", address, beats, id);
        bursts_checked++;
        beats_requested += beats;
        if (id >= ENGINES) begin
            fail($sformatf("%s: no engine has that ID", where));
            return;
        end
        if (address[3:0] != 4'd0)
            fail($sformatf("%s: not 16-byte aligned", where));
        if (beats > 16)
            fail($sformatf("%s: more than 16 beats", where));
        if (int'(address[11:0]) + 16 * beats > 4096)
            fail($sformatf("%s: crosses a 4 KB boundary", where));
        seen_one[id] |= address;
        seen_zero[id] |= ~address;

        if (active[id] < 0) begin
            // The first burst of a command: the earliest command not yet started that begins here.
            found = -1;
            foreach (commands[number])
                if (found < 0 && commands[number].engine < 0
                        && {commands[number].address[39:4], 4'd0} == address)
                    found = number;
            if (found < 0) begin
                fail($sformatf("%s starts no queued command", where));
                return;
            end
            if (found <= last_command[id])
                fail($sformatf("%s: command %0d after command %0d on the same engine", where, found,
                               last_command[id]));
            active[id] = found;
            commands[found].engine = id;
            next_address[id] = address;
        end else if (address != next_address[id]) begin
            fail($sformatf("%s: command %0d (base register %0d, A = 0x%010h) continues at 0x%010h", where,
                           active[id], commands[active[id]].base, commands[active[id]].address,
                           next_address[id]));
        end

        commands[active[id]].requested += beats;
        if (commands[active[id]].requested > commands[active[id]].beats)
            fail($sformatf("%s: command %0d has %0d beats, %0d requested", where, active[id],
                           commands[active[id]].beats, commands[active[id]].requested));
        next_address[id] = address + 40'(16 * beats);
        if (commands[active[id]].requested >= commands[active[id]].beats) begin
            last_command[id] = active[id];
            active[id] = -1;
        end
    endtask

    // Every beat of every command of the running task requested.
    task automatic check_requested(input string what);
        foreach (commands[number])
            if (commands[number].requested != commands[number].beats)
                fail($sformatf("%s: command %0d (base register %0d, A = 0x%010h): %0d of %0d beats requested",
                               what, number, commands[number].base, commands[number].address,
                               commands[number].requested, commands[number].beats));
    endtask

    // TRANSFER MONITOR
    always @(posedge clk) begin
        if (rst_n && status_valid)
            fail($sformatf("status word 0x%08h with no readback and sampling off", status_data));

        if (rst_n && axi_arvalid && axi_arready)
            check_burst(axi_araddr, int'(axi_arlen) + 1, int'(axi_arid));

        // Launch: the program's word, once every beat of its commands has been requested and returned.
        if (rst_n && launch_valid && launch_ready) begin
            if (launch_expect.size() == 0) begin
                fail($sformatf("launch word 0x%08h with no task outstanding", launch_data));
            end else begin
                if (launch_data != launch_expect[0])
                    fail($sformatf("launch word 0x%08h, expected 0x%08h", launch_data, launch_expect[0]));
                void'(launch_expect.pop_front());
            end
            check_requested("launch");
            if (monitor_beats != beats_requested)
                fail($sformatf("launch with %0d beats requested and %0d returned", beats_requested,
                               monitor_beats));
        end

        check_status_hold();
        next_cycle();
    end

    // PROGRAM (RV32I)
    function automatic logic [31:0] lui(input int rd, input logic [19:0] upper);
        return {upper, 5'(rd), 7'b0110111};
    endfunction

    function automatic logic [31:0] addi(input int rd, input int rs1, input logic [11:0] immediate);
        return {immediate, 5'(rs1), 3'b000, 5'(rd), 7'b0010011};
    endfunction

    function automatic logic [31:0] sw(input int rs2, input int rs1, input logic [11:0] offset);
        return {offset[11:5], 5'(rs2), 5'(rs1), 3'b010, offset[4:0], 7'b0100011};
    endfunction

    // Any 32-bit value into rd: LUI with the upper part rounded for ADDI's sign extension, then ADDI.
    task automatic load_constant(inout logic [31:0] code [$], input int rd, input logic [31:0] value);
        logic [31:0] rounded;
        rounded = value + 32'h800;
        code.push_back(lui(rd, rounded[31:12]));
        code.push_back(addi(rd, rd, value[11:0]));
    endtask

    function automatic logic [31:0] go_word(input int base, input int destination, input bit shared,
                                            input int first, input int groups);
        return {11'd0, 2'(groups - 1), 2'(first), shared, 8'(destination), 5'd0, 3'(base)};
    endfunction

    // One task: its program at word 0 of the instruction store, each command written as BURST_OFFSET,
    // BURST_ROWS and BURST_GO, then LAUNCH. The commands' addresses come from the base registers as the
    // bench last wrote them.
    task automatic run_task(input string what, input logic [31:0] offsets [$], input int rows [$],
                            input logic [31:0] gos [$], input logic [31:0] launch_word);
        logic [31:0] code [$];
        logic [63:0] words [$];
        command_t    command;
        int          start;
        code.push_back(lui(1, SEQ_REGISTERS[31:12]));        // x1 = the sequencer registers
        foreach (gos[number]) begin
            load_constant(code, 2, offsets[number]);
            code.push_back(sw(2, 1, 12'h000));
            load_constant(code, 3, rows[number]);
            code.push_back(sw(3, 1, 12'h004));
            load_constant(code, 4, gos[number]);
            code.push_back(sw(4, 1, 12'h008));
            command.address = {base_model[gos[number][2:0]][39:2], 2'b00}
                              + {8'd0, offsets[number][31:2], 2'b00};
            command.beats = rows[number] + (command.address[3:2] != 2'd0);
            command.requested = 0;
            command.engine = -1;
            command.base = int'(gos[number][2:0]);
            commands.push_back(command);
        end
        load_constant(code, 5, launch_word);
        code.push_back(sw(5, 1, 12'h00c));
        if (code.size() % 2 != 0)
            code.push_back(addi(0, 0, 12'd0));
        if (code.size() > 512)
            fail($sformatf("%s: program of %0d instructions does not fit", what, code.size()));
        words.push_back(program_word(0, code.size() / 2));
        for (int word = 0; word < code.size() / 2; word++)
            words.push_back({code[2 * word + 1], code[2 * word]});
        words.push_back(task_word(0, 32'd0));
        launch_expect.push_back(launch_word);
        send_words(words);

        start = cycle;
        while (launch_expect.size() > 0) begin
            @(negedge clk);
            if (cycle - start > 40000) begin
                fail($sformatf("%s: no launch after %0d cycles", what, cycle - start));
                launch_expect.delete();
            end
        end
        check_requested(what);
        foreach (active[id])
            active[id] = -1;
        foreach (last_command[id])
            last_command[id] = -1;
        commands.delete();
        wait_cycles(20);
        if (bursts_outstanding != 0)
            fail($sformatf("%s: %0d bursts still unanswered after the launch", what, bursts_outstanding));
    endtask

    task automatic write_bases(input logic [39:0] values [REGISTERS]);
        logic [63:0] words [$];
        foreach (values[index]) begin
            words.push_back(base_word(index, values[index]));
            base_model[index] = values[index];
        end
        send_words(words);
    endtask

    // SEQUENCE
    initial begin
        logic [39:0] values [REGISTERS];
        logic [31:0] offsets [$];
        int          rows [$];
        logic [31:0] gos [$];
        logic [31:0] offset;

        foreach (active[id]) begin
            active[id] = -1;
            last_command[id] = -1;
            seen_one[id] = '0;
            seen_zero[id] = '0;
        end
        for (int index = 0; index < 65536; index++)
            u_mem.memory[index] = '0;
        u_mem.latency_min = 8;
        u_mem.latency_max = 40;
        start_bench();

        // Bit 39 set in every base register, offset 0x40, one row each.
        foreach (values[index])
            values[index] = 40'h80_0001_0000 + 40'h1000 * index;
        write_bases(values);
        for (int index = 0; index < REGISTERS; index++) begin
            offsets.push_back(32'h40);
            rows.push_back(1);
            gos.push_back(go_word(index, 8 * index, 1'b0, 0, 1));
        end
        run_task("bit 39 of every base register", offsets, rows, gos, 32'ha000_0001);

        // A value of each register's own, then its complement, offset 0: every base bit 39:2 as 0 and as 1
        // from every register (bits 3:2 as the extra beat of a misaligned command).
        foreach (values[index])
            values[index] = {8'(8'h81 ^ (index * 8'h13)), 32'h5a3c_96e1 ^ {4{8'(index * 8'h25)}}};
        offsets.delete();
        rows.delete();
        gos.delete();
        for (int index = 0; index < REGISTERS; index++) begin
            offsets.push_back(32'd0);
            rows.push_back(1 + index % 3);
            gos.push_back(go_word(index, 16 * index, index % 2, index % 4, 1 + index % 4));
        end
        write_bases(values);
        run_task("own values", offsets, rows, gos, 32'ha000_0002);
        foreach (values[index])
            values[index] = ~values[index];
        write_bases(values);
        run_task("complements", offsets, rows, gos, 32'ha000_0003);

        // An offset and its complement on a zero base: every offset bit 31:2 as 0 and as 1.
        values[0] = 40'd0;
        write_bases(values);
        offset = 32'h9c5a_3e71;
        offsets = '{offset, ~offset};
        rows = '{2, 1};
        gos = '{go_word(0, 0, 1'b0, 0, 1), go_word(0, 8, 1'b0, 1, 2)};
        run_task("offset bits", offsets, rows, gos, 32'ha000_0004);

        // Carries into bits 39:20, a sum that wraps modulo 2^40, and commands whose bursts split at 4 KB or at
        // 16 beats with later bursts that carry into the upper bits. The first three commands start while
        // every engine is idle, so each engine takes one: its two bursts are 0x7f_ffff_fff0 and
        // 0x80_0000_0000, every bit 39:4 as 0 and as 1.
        values = '{40'h0f_ffff_ff00, 40'h00_fff0_0000, 40'h7f_ffff_fff0, 40'hff_ffff_fff0,
                   40'h7f_ffff_fff0, 40'h12_3456_7fc4, 40'ha5_5a5f_ff00, 40'h3f_ffff_f000};
        write_bases(values);
        offsets = '{32'h0, 32'h0, 32'h0,
                    32'h8000_0000,               // 0x10_7fff_ff00, 17 beats: 16, then one at 0x10_8000_0000
                    32'h0010_0000,               // 0x01_0000_0000
                    32'h0000_0010,               // 0x80_0000_0000
                    32'h0000_0024,               // 0x00_0000_0014: wraps, three beats from 0x10
                    32'hffff_f000,               // 0x13_3456_6fc4: 41 beats, 4 + 16 + 16 + 5
                    32'h0000_00f8,               // 0xa5_5a5f_fff8: 21 beats, 1 + 16 + 4
                    32'hffff_fffc};              // 0x40_ffff_effc: 4 beats, 1 + 3
        rows = '{2, 2, 2, 17, 1, 1, 2, 40, 20, 3};
        gos = '{go_word(4, 0, 1'b0, 0, 1), go_word(4, 4, 1'b0, 1, 1), go_word(4, 8, 1'b0, 2, 1),
                go_word(0, 16, 1'b0, 0, 4), go_word(1, 32, 1'b0, 3, 1), go_word(2, 40, 1'b0, 1, 1),
                go_word(3, 48, 1'b1, 0, 1), go_word(5, 64, 1'b0, 0, 4), go_word(6, 96, 1'b1, 2, 1),
                go_word(7, 120, 1'b0, 2, 2)};
        u_mem.latency_min = 30;
        u_mem.latency_max = 60;
        run_task("carries and splits", offsets, rows, gos, 32'ha000_0005);

        // Random tasks under random back-pressure on AR and R.
        u_mem.latency_min = 2;
        u_mem.latency_max = 30;
        u_mem.ar_stall_percent = 40;
        u_mem.gap_percent = 30;
        u_mem.serve = 1;                           // any ready ID, chosen again for every beat
        for (int number = 0; number < 3; number++) begin
            foreach (values[index])
                values[index] = {8'($urandom), 32'($urandom)};
            write_bases(values);
            offsets.delete();
            rows.delete();
            gos.delete();
            for (int command = 0; command < 16; command++) begin
                offsets.push_back($urandom);
                rows.push_back($urandom_range(3) == 0 ? $urandom_range(40, 1) : $urandom_range(4, 1));
                gos.push_back(go_word($urandom_range(7), $urandom_range(255), 1'($urandom_range(1)),
                                      $urandom_range(3), $urandom_range(4, 1)));
            end
            run_task($sformatf("random task %0d", number), offsets, rows, gos, 32'hb000_0000 + number);
        end

        // Every address bit 39:4 seen as 0 and as 1 on every engine.
        foreach (seen_one[id])
            for (int bit_index = 4; bit_index < 40; bit_index++)
                if (!seen_one[id][bit_index] || !seen_zero[id][bit_index])
                    fail($sformatf("bench coverage: address bit %0d never %0d on engine %0d", bit_index,
                                   seen_one[id][bit_index] ? 0 : 1, id));
        if (monitor_errors != 0)
            fail($sformatf("%0d AXI protocol errors", monitor_errors));
        $display("bursts checked: %0d, beats %0d", bursts_checked, beats_requested);
        end_bench();
    end

endmodule
