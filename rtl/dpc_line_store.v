// ---------------------------------------------------------------------------
// dpc_line_store.v  Three line buffers with role rotation
// ---------------------------------------------------------------------------

module dpc_line_store (
    input  wire        clk,
    input  wire        reset_n,

    input  wire        store_rotate,
    output reg  [1:0]  store_write_buffer,

    input  wire        store_write_valid,
    input  wire [10:0] store_write_index,
    input  wire [15:0] store_write_data,

    input  wire        store_read_request,
    input  wire        store_read_previous,
    input  wire [8:0]  store_read_word,
    input  wire [1:0]  store_read_lane,
    input  wire [1:0]  store_line_buffer,
    input  wire [1:0]  store_previous_buffer,
    output wire [15:0] store_line_sample,
    output wire [15:0] store_previous_sample,

    output wire        store_busy
);

    // -----------------------------------------------------------------------
    // Role rotation
    // -----------------------------------------------------------------------

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            store_write_buffer <= 2'd0;
        end else if (store_rotate) begin
            store_write_buffer <= (store_write_buffer == 2'd2) ? 2'd0 : store_write_buffer + 2'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Word packing
    // -----------------------------------------------------------------------

    // One register per lane: the mutant flow's netlist of an indexed part-select write is
    // simulated wrongly by Verilator 5.046.
    reg  [15:0] lane0;
    reg  [15:0] lane1;
    reg  [15:0] lane2;
    wire [47:0] packed_lanes    = {lane2, lane1, lane0};

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            lane0 <= 16'd0;
            lane1 <= 16'd0;
            lane2 <= 16'd0;
        end else if (store_write_valid) begin
            case (store_write_index[1:0])
                2'd0:    lane0 <= store_write_data;
                2'd1:    lane1 <= store_write_data;
                2'd2:    lane2 <= store_write_data;
                default: ;
            endcase
        end
    end

    wire        word_complete   = store_write_valid & (store_write_index[1:0] == 2'd3);
    wire [63:0] word_data       = {store_write_data, packed_lanes};

    // -----------------------------------------------------------------------
    // Line buffers
    // -----------------------------------------------------------------------

    wire [2:0]  write_here;
    wire [2:0]  read_here;
    wire [8:0]  address0;
    wire [8:0]  address1;
    wire [8:0]  address2;
    wire [63:0] buffer_word0;
    wire [63:0] buffer_word1;
    wire [63:0] buffer_word2;

    genvar b;
    generate
        for (b = 0; b < 3; b = b + 1) begin : g_request
            assign write_here[b] = word_complete & (store_write_buffer == b);
            assign read_here[b]  = store_read_request
                                 & ((store_line_buffer == b)
                                 | (store_read_previous & (store_previous_buffer == b)));
        end
    endgenerate

    assign address0 = write_here[0] ? store_write_index[10:2] : store_read_word;
    assign address1 = write_here[1] ? store_write_index[10:2] : store_read_word;
    assign address2 = write_here[2] ? store_write_index[10:2] : store_read_word;

    dpc_sram u_line_buf0 (
        .clk        (clk),
        .reset_n    (reset_n),
        .read       (read_here[0]),
        .write      (write_here[0]),
        .address    (address0),
        .write_data (word_data),
        .read_data  (buffer_word0)
    );

    dpc_sram u_line_buf1 (
        .clk        (clk),
        .reset_n    (reset_n),
        .read       (read_here[1]),
        .write      (write_here[1]),
        .address    (address1),
        .write_data (word_data),
        .read_data  (buffer_word1)
    );

    dpc_sram u_line_buf2 (
        .clk        (clk),
        .reset_n    (reset_n),
        .read       (read_here[2]),
        .write      (write_here[2]),
        .address    (address2),
        .write_data (word_data),
        .read_data  (buffer_word2)
    );

    // -----------------------------------------------------------------------
    // Sample select
    // -----------------------------------------------------------------------

    wire [191:0] buffer_words   = {buffer_word2, buffer_word1, buffer_word0};
    wire [63:0] line_word       = buffer_words[64 * store_line_buffer +: 64];
    wire [63:0] previous_word   = buffer_words[64 * store_previous_buffer +: 64];

    assign store_line_sample     = line_word[16 * store_read_lane +: 16];
    assign store_previous_sample = previous_word[16 * store_read_lane +: 16];

    // -----------------------------------------------------------------------
    // Busy
    // -----------------------------------------------------------------------

    // The wrapper's request and read data registers need two more edges after a request.
    reg  [1:0]  request_delay;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            request_delay <= 2'b00;
        end else begin
            request_delay <= {request_delay[0], |(write_here | read_here)};
        end
    end

    assign store_busy = |request_delay;

endmodule
