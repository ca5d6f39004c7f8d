// Register-file slice: four lanes of temporaries, a shared copy, two operand ports and the write queues.
module pds_slice #(
    parameter QUEUE_DEPTH = 8,           // rows of each bank queue, equal to pds_seq's
    parameter SHARED_DEPTH = 2           // rows of the shared-copy queue
) (
    input  wire         clk,
    input  wire         rst_n,           // synchronous, from the top's reset pipeline
    input  wire         scan_en,
    input  wire [4:0]   scan_in,
    output wire [4:0]   scan_out,

    // OPERAND PORT A
    input  wire         ex_rda_valid,
    output wire         ex_rda_ready,
    input  wire [8:0]   ex_rda_addr,
    output wire [127:0] ex_rda_data,
    output wire         ex_rda_rvalid,

    // OPERAND PORT B
    input  wire         ex_rdb_valid,
    output wire         ex_rdb_ready,
    input  wire [8:0]   ex_rdb_addr,
    output wire [127:0] ex_rdb_data,
    output wire         ex_rdb_rvalid,

    // WRITEBACK
    input  wire         ex_wb_valid,
    output wire         ex_wb_ready,
    input  wire [7:0]   ex_wb_addr,
    input  wire [3:0]   ex_wb_mask,
    input  wire [127:0] ex_wb_data,

    // WRITE NETWORK
    input  wire         wn_valid,
    input  wire         wn_shared,
    input  wire [7:0]   wn_addr,
    input  wire [3:0]   wn_mask,
    input  wire [127:0] wn_data,
    input  wire [1:0]   wn_slot,
    output wire [4:0]   wn_credit,       // one a queue: banks 0 to 3, then shared
    output wire [9:0]   wn_credit_slot   // two bits a queue
);

    // WRITE NETWORK QUEUES
    wire [4:0]   queue_valid;
    wire [23:0]  queue_row;
    wire [15:0]  queue_mask;
    wire [511:0] queue_data;
    wire [6:0]   shared_queue_row;
    wire [1:0]   shared_queue_mask;
    wire [63:0]  shared_queue_data;
    wire [4:0]   queue_pop;

    slice_wq #(
        .QUEUE_DEPTH  (QUEUE_DEPTH),
        .SHARED_DEPTH (SHARED_DEPTH)
    ) u_wq (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .wn_valid         (wn_valid),
        .wn_shared        (wn_shared),
        .wn_addr          (wn_addr),
        .wn_mask          (wn_mask),
        .wn_data          (wn_data),
        .wn_slot          (wn_slot),
        .wn_credit        (wn_credit),
        .wn_credit_slot   (wn_credit_slot),
        .head_valid       (queue_valid),
        .bank_head_row    (queue_row),
        .bank_head_mask   (queue_mask),
        .bank_head_data   (queue_data),
        .shared_head_row  (shared_queue_row),
        .shared_head_mask (shared_queue_mask),
        .shared_head_data (shared_queue_data),
        .pop              (queue_pop)
    );

    // WRITEBACK
    wire [1:0]   wb_slot_valid;
    wire [3:0]   wb_slot_bank;
    wire [1:0]   wb_slot_load;
    wire [7:0]   wb_head_addr;
    wire [3:0]   wb_head_mask;
    wire [127:0] wb_head_data;
    wire         wb_head_write;
    wire         read_wait;

    slice_wbpipe u_wbpipe (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .wb_valid   (ex_wb_valid),
        .wb_ready   (ex_wb_ready),
        .wb_addr    (ex_wb_addr),
        .wb_mask    (ex_wb_mask),
        .wb_data    (ex_wb_data),
        .slot_valid (wb_slot_valid),
        .slot_bank  (wb_slot_bank),
        .slot_load  (wb_slot_load),
        .head_addr  (wb_head_addr),
        .head_mask  (wb_head_mask),
        .head_data  (wb_head_data),
        .head_write (wb_head_write),
        .read_wait  (read_wait)
    );

    // OPERAND PORTS
    wire [511:0] bank_read_data;
    wire [63:0]  shared_read_data;

    wire         port_a_head_valid;
    wire [8:0]   port_a_head_addr;
    wire [1:0]   port_a_head_younger;
    wire         port_a_next_valid;
    wire         port_a_next_shared;
    wire [1:0]   port_a_next_bank;
    wire         port_a_next_younger;
    wire         port_a_issue;

    wire         port_b_head_valid;
    wire [8:0]   port_b_head_addr;
    wire [1:0]   port_b_head_younger;
    wire         port_b_next_valid;
    wire         port_b_next_shared;
    wire [1:0]   port_b_next_bank;
    wire         port_b_next_younger;
    wire         port_b_issue;

    slice_rdport u_rda (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .request_valid   (ex_rda_valid),
        .request_ready   (ex_rda_ready),
        .request_addr    (ex_rda_addr),
        .operand_data    (ex_rda_data),
        .operand_valid   (ex_rda_rvalid),
        .head_valid      (port_a_head_valid),
        .head_addr       (port_a_head_addr),
        .head_younger    (port_a_head_younger),
        .next_valid      (port_a_next_valid),
        .next_shared     (port_a_next_shared),
        .next_bank       (port_a_next_bank),
        .next_younger    (port_a_next_younger),
        .issue           (port_a_issue),
        .writeback_load  (wb_slot_load),
        .writeback_shift (wb_head_write),
        .bank_data       (bank_read_data),
        .shared_data     (shared_read_data)
    );

    slice_rdport u_rdb (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .request_valid   (ex_rdb_valid),
        .request_ready   (ex_rdb_ready),
        .request_addr    (ex_rdb_addr),
        .operand_data    (ex_rdb_data),
        .operand_valid   (ex_rdb_rvalid),
        .head_valid      (port_b_head_valid),
        .head_addr       (port_b_head_addr),
        .head_younger    (port_b_head_younger),
        .next_valid      (port_b_next_valid),
        .next_shared     (port_b_next_shared),
        .next_bank       (port_b_next_bank),
        .next_younger    (port_b_next_younger),
        .issue           (port_b_issue),
        .writeback_load  (wb_slot_load),
        .writeback_shift (wb_head_write),
        .bank_data       (bank_read_data),
        .shared_data     (shared_read_data)
    );

    // BANK ARBITER
    wire [3:0]   bank_read_enable;
    wire [23:0]  bank_read_row;
    wire [7:0]   bank_write_enable;
    wire [23:0]  bank_write_row;
    wire [511:0] bank_write_data;
    wire [511:0] bank_write_mask;
    wire         shared_read_enable;
    wire [6:0]   shared_read_row;
    wire         shared_write_enable;
    wire [6:0]   shared_write_row;
    wire [63:0]  shared_write_data;
    wire [63:0]  shared_write_mask;

    slice_arb u_arb (
        .clk                 (clk),
        .rst_n               (rst_n),
        .port_a_head_valid   (port_a_head_valid),
        .port_a_head_addr    (port_a_head_addr),
        .port_a_head_younger (port_a_head_younger),
        .port_a_next_valid   (port_a_next_valid),
        .port_a_next_shared  (port_a_next_shared),
        .port_a_next_bank    (port_a_next_bank),
        .port_a_next_younger (port_a_next_younger),
        .port_a_issue        (port_a_issue),
        .port_b_head_valid   (port_b_head_valid),
        .port_b_head_addr    (port_b_head_addr),
        .port_b_head_younger (port_b_head_younger),
        .port_b_next_valid   (port_b_next_valid),
        .port_b_next_shared  (port_b_next_shared),
        .port_b_next_bank    (port_b_next_bank),
        .port_b_next_younger (port_b_next_younger),
        .port_b_issue        (port_b_issue),
        .read_wait           (read_wait),
        .wb_slot_valid       (wb_slot_valid),
        .wb_slot_bank        (wb_slot_bank),
        .wb_head_addr        (wb_head_addr),
        .wb_head_mask        (wb_head_mask),
        .wb_head_data        (wb_head_data),
        .wb_head_write       (wb_head_write),
        .queue_valid         (queue_valid),
        .queue_row           (queue_row),
        .queue_mask          (queue_mask),
        .queue_data          (queue_data),
        .shared_queue_row    (shared_queue_row),
        .shared_queue_mask   (shared_queue_mask),
        .shared_queue_data   (shared_queue_data),
        .queue_pop           (queue_pop),
        .bank_read_enable    (bank_read_enable),
        .bank_read_row       (bank_read_row),
        .bank_write_enable   (bank_write_enable),
        .bank_write_row      (bank_write_row),
        .bank_write_data     (bank_write_data),
        .bank_write_mask     (bank_write_mask),
        .shared_read_enable  (shared_read_enable),
        .shared_read_row     (shared_read_row),
        .shared_write_enable (shared_write_enable),
        .shared_write_row    (shared_write_row),
        .shared_write_data   (shared_write_data),
        .shared_write_mask   (shared_write_mask)
    );

    // MEMORY CLOCK GATES
    // A macro's clock runs only at edges where one of its ports may be enabled. The condition is decided
    // from registers early in the cycle and is wider than the port enables, which stay exact on the
    // macro's ports: either operand port's oldest request names the bank (or the shared copy), writeback
    // slot 0 names the bank with lanes in this half, or the bank's queue head has lanes in this half.
    // One gate clocks both pins of a macro, so a read at a write's edge still sees the old row.
    wire [3:0] read_gate;
    wire [7:0] bank_clock_enable;
    wire       shared_clock_enable;

    genvar b;
    genvar h;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_gate
            assign read_gate[b] = (port_a_head_valid & ~port_a_head_addr[8] & (port_a_head_addr[1:0] == b))
                                | (port_b_head_valid & ~port_b_head_addr[8] & (port_b_head_addr[1:0] == b));
            for (h = 0; h < 2; h = h + 1) begin : g_half
                assign bank_clock_enable[2*b+h] = read_gate[b]
                    | (wb_slot_valid[0] & (wb_head_addr[1:0] == b) & |wb_head_mask[2*h +: 2])
                    | (queue_valid[b] & |queue_mask[4*b+2*h +: 2]);
            end
        end
    endgenerate

    assign shared_clock_enable = (port_a_head_valid & port_a_head_addr[8])
                               | (port_b_head_valid & port_b_head_addr[8])
                               | (queue_valid[4] & |shared_queue_mask);

    // BANK MACROS
    // Each bank is two macros side by side: lanes 0 and 1, then lanes 2 and 3.
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            for (h = 0; h < 2; h = h + 1) begin : g_half
                pds_ram_64x64_1r1w u_ram (
                    .clk           (clk),
                    .clock_enable  (bank_clock_enable[2*b+h]),
                    .test_enable   (scan_en),
                    .read_enable   (bank_read_enable[b]),
                    .read_row      (bank_read_row[6*b +: 6]),
                    .read_data     (bank_read_data[128*b+64*h +: 64]),
                    .write_enable  (bank_write_enable[2*b+h]),
                    .write_row     (bank_write_row[6*b +: 6]),
                    .write_data    (bank_write_data[128*b+64*h +: 64]),
                    .write_mask    (bank_write_mask[128*b+64*h +: 64])
                );
            end
        end
    endgenerate

    // SHARED MACRO
    pds_ram_128x64_1r1w u_shared_ram (
        .clk           (clk),
        .clock_enable  (shared_clock_enable),
        .test_enable   (scan_en),
        .read_enable   (shared_read_enable),
        .read_row      (shared_read_row),
        .read_data     (shared_read_data),
        .write_enable  (shared_write_enable),
        .write_row     (shared_write_row),
        .write_data    (shared_write_data),
        .write_mask    (shared_write_mask)
    );

    // SCAN
    // Chains are stitched in the layout, so the RTL only ties the outputs.
    assign scan_out = 5'd0;

endmodule
