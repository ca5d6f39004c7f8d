// Packet intake, readback, task slots, base registers and the sequencer registers.
module seq_mmio (
    input  wire        clk,
    input  wire        rst_n,                 // synchronous
    input  wire        scan_en,

    // PACKETS
    input  wire        pkt_valid,
    output wire        pkt_ready,
    input  wire [2:0]  pkt_kind,
    input  wire [10:0] pkt_addr,
    input  wire [63:0] pkt_data,
    output wire        pkt_idle,

    // READBACK DATA
    output reg         rb_valid,
    input  wire        rb_ready,
    output reg  [31:0] rb_data,

    // BURST COMMANDS
    output reg         cmd_valid,
    input  wire        cmd_ready,
    output reg  [39:0] cmd_addr,
    output reg  [11:0] cmd_rows,
    output reg  [7:0]  cmd_dest,
    output reg         cmd_shared,
    output reg  [1:0]  cmd_first,
    output reg  [1:0]  cmd_groups,
    output reg  [1:0]  cmd_slot,

    // LAUNCH REQUESTS
    output reg         launch_req_valid,
    output reg  [1:0]  launch_req_slot,
    output reg  [31:0] launch_req_word,
    input  wire        launch_done,

    input  wire [31:0] error_count,

    // CORE
    output wire        task_start,
    output wire [11:0] task_entry,
    output wire [31:0] task_argument,
    input  wire        core_running,
    output wire        intake_busy,           // a packet waits at the head: the stores' clock gate
    input  wire        register_write,
    input  wire [5:0]  register_index,
    input  wire [31:0] register_write_data,
    output reg  [31:0] register_read_data,
    output wire        register_stall,

    // STORE ACCESS WHILE NO PROGRAM RUNS
    output wire        program_enable,
    output wire        program_write,
    output wire [7:0]  program_address,
    output wire [63:0] program_write_data,
    input  wire [63:0] program_read_data,
    output wire        descriptor_enable,
    output wire        descriptor_write,
    output wire [7:0]  descriptor_address,
    output wire [31:0] descriptor_write_data,
    input  wire [31:0] descriptor_read_data
);

    localparam [2:0] KIND_TASK       = 3'd0;
    localparam [2:0] KIND_PROGRAM    = 3'd1;
    localparam [2:0] KIND_DESCRIPTOR = 3'd2;
    localparam [2:0] KIND_BASE       = 3'd3;
    localparam [2:0] KIND_READBACK   = 3'd4;

    localparam [5:0] INDEX_OFFSET = 6'd0;
    localparam [5:0] INDEX_ROWS   = 6'd1;
    localparam [5:0] INDEX_GO     = 6'd2;
    localparam [5:0] INDEX_LAUNCH = 6'd3;
    localparam [5:0] INDEX_SLOT   = 6'd4;

    // PACKET BUFFER
    // Two entries, so that the registered ready still takes one packet a cycle.
    reg  [1:0]  held_count;
    reg         ready_register;
    reg  [2:0]  head_kind;
    reg  [10:0] head_address;
    reg  [63:0] head_data;
    reg  [2:0]  second_kind;
    reg  [10:0] second_address;
    reg  [63:0] second_data;

    wire accept = pkt_valid & pkt_ready;
    wire head_valid = held_count != 2'd0;
    wire pop;

    wire load_head = (accept & ((held_count == 2'd0) | ((held_count == 2'd1) & pop))) | (pop & (held_count == 2'd2));
    wire load_second = accept & (held_count == 2'd1) & ~pop;
    wire head_from_second = held_count == 2'd2;

    reg [1:0] held_count_next;

    always @(*) begin
        case ({accept, pop})
            2'b10: held_count_next = held_count + 2'd1;
            2'b01: held_count_next = held_count - 2'd1;
            default: held_count_next = held_count;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            held_count <= 2'd0;
            ready_register <= 1'b0;
        end else begin
            held_count <= held_count_next;
            ready_register <= held_count_next != 2'd2;
        end
    end

    assign pkt_ready = ready_register & rst_n;

    wire head_clock;
    wire second_clock;

    pds_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (load_head),
        .test_enable (scan_en),
        .gated_clk   (head_clock)
    );

    pds_clock_gate u_second_gate (
        .clk         (clk),
        .enable      (load_second),
        .test_enable (scan_en),
        .gated_clk   (second_clock)
    );

    always @(posedge head_clock) begin
        head_kind <= head_from_second ? second_kind : pkt_kind;
        head_address <= head_from_second ? second_address : pkt_addr;
        head_data <= head_from_second ? second_data : pkt_data;
    end

    always @(posedge second_clock) begin
        second_kind <= pkt_kind;
        second_address <= pkt_addr;
        second_data <= pkt_data;
    end

    // PACKET DISPATCH
    // Every packet waits at the head until the running program has ended. Earlier tasks
    // have all started by then, so this keeps stream order.
    reg  [2:0] started_count;                 // tasks started and not yet launched, 0 to 4
    wire       readback_busy;
    wire       head_free = head_valid & ~core_running;

    wire take_task = head_free & (head_kind == KIND_TASK) & ~started_count[2];
    wire take_program = head_free & (head_kind == KIND_PROGRAM);
    wire take_descriptor = head_free & (head_kind == KIND_DESCRIPTOR);
    wire take_base = head_free & (head_kind == KIND_BASE);
    wire take_readback = head_free & (head_kind == KIND_READBACK) & ~readback_busy;
    wire take_other = head_free & (head_kind > KIND_READBACK);

    assign pop = take_task | take_program | take_descriptor | take_base | take_readback | take_other;
    assign pkt_idle = ~head_valid & ~core_running & ~readback_busy;
    // Every intake access to the stores is taken from the head, so none comes while this is low.
    assign intake_busy = head_valid;

    // TASK START AND SLOTS
    reg [1:0] running_slot;
    reg [1:0] next_slot;
    reg [7:0] temporary_base;
    reg [7:0] shared_base;

    assign task_start = take_task;
    assign task_entry = head_data[43:32];
    assign task_argument = head_data[31:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            started_count <= 3'd0;
            next_slot <= 2'd0;
            running_slot <= 2'd0;
            temporary_base <= 8'd0;
            shared_base <= 8'd0;
        end else begin
            if (take_task & ~launch_done) begin
                started_count <= started_count + 3'd1;
            end else if (launch_done & ~take_task) begin
                started_count <= started_count - 3'd1;
            end
            if (take_task) begin
                next_slot <= next_slot + 2'd1;
                running_slot <= next_slot;
                temporary_base <= head_data[59:52];
                shared_base <= head_data[51:44];
            end
        end
    end

    // STORE ACCESS
    wire [2:0] head_item = head_address[10:8];
    wire       read_program = take_readback & ((head_item == 3'd1) | (head_item == 3'd2));
    wire       read_descriptor = take_readback & (head_item == 3'd0);

    assign program_enable = take_program | read_program;
    assign program_write = take_program;
    assign program_address = head_address[7:0];
    assign program_write_data = head_data;
    assign descriptor_enable = take_descriptor | read_descriptor;
    assign descriptor_write = take_descriptor;
    assign descriptor_address = head_address[7:0];
    assign descriptor_write_data = head_data[31:0];

    // BASE REGISTERS
    wire [319:0] base_rows;

    genvar base_number;
    generate
        for (base_number = 0; base_number < 8; base_number = base_number + 1) begin : base
            localparam [2:0] NUMBER = base_number;
            wire       base_clock;
            reg [39:0] value;

            pds_clock_gate u_gate (
                .clk         (clk),
                .enable      (~rst_n | (take_base & (head_address[2:0] == NUMBER))),
                .test_enable (scan_en),
                .gated_clk   (base_clock)
            );

            always @(posedge base_clock) begin
                if (!rst_n) begin
                    value <= 40'd0;
                end else begin
                    value <= head_data[39:0];
                end
            end

            assign base_rows[40*base_number +: 40] = value;
        end
    endgenerate

    // READBACK
    // The stores are read in the cycle the packet is taken, and the word is picked up
    // from their outputs in the next cycle.
    reg        readback_capture;
    reg  [2:0] readback_item;
    reg  [2:0] readback_index;
    reg [31:0] readback_word;

    assign readback_busy = readback_capture | rb_valid;

    reg [39:0] readback_base;

    always @(*) begin
        case (readback_index)
            3'd0: readback_base = base_rows[39:0];
            3'd1: readback_base = base_rows[79:40];
            3'd2: readback_base = base_rows[119:80];
            3'd3: readback_base = base_rows[159:120];
            3'd4: readback_base = base_rows[199:160];
            3'd5: readback_base = base_rows[239:200];
            3'd6: readback_base = base_rows[279:240];
            default: readback_base = base_rows[319:280];
        endcase
    end

    always @(*) begin
        case (readback_item)
            3'd0: readback_word = descriptor_read_data;
            3'd1: readback_word = program_read_data[31:0];
            3'd2: readback_word = program_read_data[63:32];
            3'd3: readback_word = readback_base[31:0];
            3'd4: readback_word = {24'b0, readback_base[39:32]};
            3'd6: readback_word = error_count;
            default: readback_word = 32'b0;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            readback_capture <= 1'b0;
            rb_valid <= 1'b0;
        end else begin
            readback_capture <= take_readback;
            if (readback_capture) begin
                rb_valid <= 1'b1;
            end else if (rb_ready) begin
                rb_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (take_readback) begin
            readback_item <= head_item;
            readback_index <= head_address[2:0];
        end
    end

    wire readback_clock;

    pds_clock_gate u_readback_gate (
        .clk         (clk),
        .enable      (readback_capture),
        .test_enable (scan_en),
        .gated_clk   (readback_clock)
    );

    always @(posedge readback_clock) begin
        rb_data <= readback_word;
    end

    // SEQUENCER REGISTERS
    reg [31:0] burst_offset;
    reg [11:0] burst_rows;

    wire write_offset = register_write & (register_index == INDEX_OFFSET);
    wire write_rows = register_write & (register_index == INDEX_ROWS);
    wire write_go = register_write & (register_index == INDEX_GO) & (burst_rows != 12'd0);
    wire write_launch = register_write & (register_index == INDEX_LAUNCH);

    // GO waits for the command register, and LAUNCH waits until the task's last command
    // has been taken, so a launch request never overtakes its own commands.
    wire command_blocked = cmd_valid & ~cmd_ready;
    assign register_stall = (write_go | write_launch) & command_blocked;
    wire load_command = write_go & ~command_blocked;
    wire fire_launch = write_launch & ~command_blocked;

    wire offset_clock;
    wire rows_clock;

    pds_clock_gate u_offset_gate (
        .clk         (clk),
        .enable      (~rst_n | write_offset),
        .test_enable (scan_en),
        .gated_clk   (offset_clock)
    );

    pds_clock_gate u_rows_gate (
        .clk         (clk),
        .enable      (~rst_n | write_rows),
        .test_enable (scan_en),
        .gated_clk   (rows_clock)
    );

    always @(posedge offset_clock) begin
        if (!rst_n) begin
            burst_offset <= 32'd0;
        end else begin
            burst_offset <= register_write_data;
        end
    end

    always @(posedge rows_clock) begin
        if (!rst_n) begin
            burst_rows <= 12'd0;
        end else begin
            burst_rows <= register_write_data[11:0];
        end
    end

    always @(*) begin
        case (register_index)
            INDEX_OFFSET: register_read_data = burst_offset;
            INDEX_ROWS: register_read_data = {20'b0, burst_rows};
            INDEX_SLOT: register_read_data = {30'b0, running_slot};
            default: register_read_data = 32'b0;
        endcase
    end

    // BURST COMMAND
    reg [37:0] go_base_word;                  // bits 39:2 of the named base register

    always @(*) begin
        case (register_write_data[2:0])
            3'd0: go_base_word = base_rows[39:2];
            3'd1: go_base_word = base_rows[79:42];
            3'd2: go_base_word = base_rows[119:82];
            3'd3: go_base_word = base_rows[159:122];
            3'd4: go_base_word = base_rows[199:162];
            3'd5: go_base_word = base_rows[239:202];
            3'd6: go_base_word = base_rows[279:242];
            default: go_base_word = base_rows[319:282];
        endcase
    end
    wire [37:0] command_word_address = go_base_word + {8'b0, burst_offset[31:2]};
    wire        go_shared = register_write_data[16];
    wire [7:0]  go_dest = register_write_data[15:8] + (go_shared ? shared_base : temporary_base);

    always @(posedge clk) begin
        if (!rst_n) begin
            cmd_valid <= 1'b0;
        end else if (load_command) begin
            cmd_valid <= 1'b1;
        end else if (cmd_ready) begin
            cmd_valid <= 1'b0;
        end
    end

    wire command_clock;

    pds_clock_gate u_command_gate (
        .clk         (clk),
        .enable      (load_command),
        .test_enable (scan_en),
        .gated_clk   (command_clock)
    );

    always @(posedge command_clock) begin
        cmd_addr <= {command_word_address, 2'b00};
        cmd_rows <= burst_rows;
        cmd_dest <= go_dest;
        cmd_shared <= go_shared;
        cmd_first <= register_write_data[18:17];
        cmd_groups <= register_write_data[20:19];
        cmd_slot <= running_slot;
    end

    // LAUNCH REQUEST
    always @(posedge clk) begin
        if (!rst_n) begin
            launch_req_valid <= 1'b0;
        end else begin
            launch_req_valid <= fire_launch;
        end
    end

    wire launch_clock;

    pds_clock_gate u_launch_gate (
        .clk         (clk),
        .enable      (fire_launch),
        .test_enable (scan_en),
        .gated_clk   (launch_clock)
    );

    always @(posedge launch_clock) begin
        launch_req_slot <= running_slot;
        launch_req_word <= register_write_data;
    end

endmodule
