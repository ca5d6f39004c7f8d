// Control half of the sequencer: RV32I core, sequencer registers, packet intake and the two stores.
module seq_control (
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
    output wire        rb_valid,
    input  wire        rb_ready,
    output wire [31:0] rb_data,

    // BURST COMMANDS
    output wire        cmd_valid,
    input  wire        cmd_ready,
    output wire [39:0] cmd_addr,
    output wire [11:0] cmd_rows,
    output wire [7:0]  cmd_dest,
    output wire        cmd_shared,
    output wire [1:0]  cmd_first,
    output wire [1:0]  cmd_groups,
    output wire [1:0]  cmd_slot,

    // LAUNCH REQUESTS
    output wire        launch_req_valid,
    output wire [1:0]  launch_req_slot,
    output wire [31:0] launch_req_word,
    input  wire        launch_done,

    input  wire [31:0] error_count
);

    wire        core_running;
    wire        task_start;
    wire [11:0] task_entry;
    wire [31:0] task_argument;

    wire        fetch_enable;
    wire [7:0]  fetch_address;
    wire        core_data_enable;
    wire        core_data_write;
    wire [7:0]  core_data_address;
    wire [31:0] core_data_write_data;

    wire        register_write;
    wire [5:0]  register_index;
    wire [31:0] register_write_data;
    wire [31:0] register_read_data;
    wire        register_stall;

    wire        intake_program_enable;
    wire        intake_program_write;
    wire [7:0]  intake_program_address;
    wire [63:0] intake_program_write_data;
    wire        intake_descriptor_enable;
    wire        intake_descriptor_write;
    wire [7:0]  intake_descriptor_address;
    wire [31:0] intake_descriptor_write_data;

    wire        intake_busy;

    wire [63:0] program_read_data;
    wire [31:0] descriptor_read_data;

    // CORE
    seq_core u_core (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .start               (task_start),
        .start_entry         (task_entry),
        .start_argument      (task_argument),
        .running             (core_running),
        .fetch_enable        (fetch_enable),
        .fetch_address       (fetch_address),
        .fetch_data          (program_read_data),
        .data_enable         (core_data_enable),
        .data_write          (core_data_write),
        .data_address        (core_data_address),
        .data_write_data     (core_data_write_data),
        .data_read_data      (descriptor_read_data),
        .register_write      (register_write),
        .register_index      (register_index),
        .register_write_data (register_write_data),
        .register_read_data  (register_read_data),
        .register_stall      (register_stall)
    );

    // REGISTERS AND INTAKE
    seq_mmio u_mmio (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .pkt_valid             (pkt_valid),
        .pkt_ready             (pkt_ready),
        .pkt_kind              (pkt_kind),
        .pkt_addr              (pkt_addr),
        .pkt_data              (pkt_data),
        .pkt_idle              (pkt_idle),
        .rb_valid              (rb_valid),
        .rb_ready              (rb_ready),
        .rb_data               (rb_data),
        .cmd_valid             (cmd_valid),
        .cmd_ready             (cmd_ready),
        .cmd_addr              (cmd_addr),
        .cmd_rows              (cmd_rows),
        .cmd_dest              (cmd_dest),
        .cmd_shared            (cmd_shared),
        .cmd_first             (cmd_first),
        .cmd_groups            (cmd_groups),
        .cmd_slot              (cmd_slot),
        .launch_req_valid      (launch_req_valid),
        .launch_req_slot       (launch_req_slot),
        .launch_req_word       (launch_req_word),
        .launch_done           (launch_done),
        .error_count           (error_count),
        .task_start            (task_start),
        .task_entry            (task_entry),
        .task_argument         (task_argument),
        .core_running          (core_running),
        .intake_busy           (intake_busy),
        .register_write        (register_write),
        .register_index        (register_index),
        .register_write_data   (register_write_data),
        .register_read_data    (register_read_data),
        .register_stall        (register_stall),
        .program_enable        (intake_program_enable),
        .program_write         (intake_program_write),
        .program_address       (intake_program_address),
        .program_write_data    (intake_program_write_data),
        .program_read_data     (program_read_data),
        .descriptor_enable     (intake_descriptor_enable),
        .descriptor_write      (intake_descriptor_write),
        .descriptor_address    (intake_descriptor_address),
        .descriptor_write_data (intake_descriptor_write_data),
        .descriptor_read_data  (descriptor_read_data)
    );

    // STORES
    // The core owns both stores while a program runs, and the intake only touches them
    // when none does, so the select is the core's running flag. Their clocks run only while the
    // core runs or a packet waits at the head of the intake, both registers; ce_in stays exact.
    wire store_clock_enable = core_running | intake_busy;

    pds_ram_256x64_1rw u_program_store (
        .clk          (clk),
        .clock_enable (store_clock_enable),
        .test_enable  (scan_en),
        .ce_in   (core_running ? fetch_enable : intake_program_enable),
        .we_in   (~core_running & intake_program_write),
        .addr_in (core_running ? fetch_address : intake_program_address),
        .wd_in   (intake_program_write_data),
        .rd_out  (program_read_data)
    );

    pds_ram_256x32_1rw u_descriptor_store (
        .clk          (clk),
        .clock_enable (store_clock_enable),
        .test_enable  (scan_en),
        .ce_in   (core_running ? core_data_enable : intake_descriptor_enable),
        .we_in   (core_running ? core_data_write : intake_descriptor_write),
        .addr_in (core_running ? core_data_address : intake_descriptor_address),
        .wd_in   (core_running ? core_data_write_data : intake_descriptor_write_data),
        .rd_out  (descriptor_read_data)
    );

endmodule
