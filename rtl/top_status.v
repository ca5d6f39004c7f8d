// Status stream: readback header and data, and sensor samples.
module top_status (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        port_rst_n,

    // READBACK HEADER FROM THE PACKET DECODE
    input  wire        header_load,
    input  wire [2:0]  header_item,
    input  wire [7:0]  header_index,
    output reg         readback_busy,

    // READBACK DATA FROM THE SEQUENCER
    input  wire        rb_valid,
    output reg         rb_ready,
    input  wire [31:0] rb_data,

    // SENSOR
    input  wire        readout_valid,
    input  wire [24:0] readout_data,
    input  wire        sample_valid,
    input  wire [22:0] sample_data,
    output wire        sample_taken,

    // STATUS STREAM
    output reg         status_valid,
    input  wire        status_ready,
    output reg  [31:0] status_data
);

    reg  [2:0]  item;
    reg  [7:0]  index;
    reg         header_sent;
    reg         word_held;
    reg  [31:0] word;               // readback data waiting for its header

    wire        out_free;
    wire        take_rb;
    wire        send_header;
    wire        send_word;
    wire        send_sample;
    wire        word_held_next;
    wire        status_valid_next;

    assign out_free = !status_valid || status_ready;

    // SOURCE SELECT
    // The header waits until its data word is held here, so that the two leave in consecutive cycles and
    // samples keep flowing while the readback waits behind a running program or the sensor handshake.
    assign send_header = word_held && !header_sent && out_free;
    assign send_word = header_sent && out_free;
    assign send_sample = !header_sent && !send_header && sample_valid && out_free;
    assign sample_taken = send_sample;

    // READBACK STATE
    always @(posedge clk) begin
        if (header_load) begin
            item <= header_item;
            index <= header_index;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            readback_busy <= 1'b0;
            header_sent <= 1'b0;
        end else begin
            readback_busy <= (readback_busy || header_load) && !send_word;
            header_sent <= (header_sent || send_header) && !send_word;
        end
    end

    // READBACK DATA
    // rb_ready comes from a register, so that no status pin reaches the partition. The sequencer's word and the
    // sensor readout (item 5) share the holding register, and only one of them answers a readback.
    assign take_rb = rb_valid && rb_ready;
    assign word_held_next = (word_held || take_rb || readout_valid) && !send_word;

    always @(posedge clk) begin
        if (!rst_n) begin
            word_held <= 1'b0;
            rb_ready <= 1'b0;
        end else begin
            word_held <= word_held_next;
            rb_ready <= !word_held_next;
        end
    end

    always @(posedge clk) begin
        if (take_rb) begin
            word <= rb_data;
        end else if (readout_valid) begin
            word <= {4'd0, readout_data[24:13], readout_data[12:5], 3'd0, readout_data[4:0]};
        end
    end

    // OUTPUT REGISTER
    assign status_valid_next = send_header || send_word || send_sample || (status_valid && !status_ready);

    always @(posedge clk) begin
        if (!port_rst_n || !rst_n) begin
            status_valid <= 1'b0;
        end else begin
            status_valid <= status_valid_next;
        end
    end

    always @(posedge clk) begin
        if (send_header) begin
            status_data <= {2'b10, 19'd0, item, index};
        end else if (send_word) begin
            status_data <= word;
        end else if (send_sample) begin
            status_data <= {2'b01, 7'd0, sample_data};
        end
    end

endmodule
