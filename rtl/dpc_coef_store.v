// ---------------------------------------------------------------------------
// dpc_coef_store.v  Coefficient banks, read schedule, write-back and sweep
// ---------------------------------------------------------------------------

module dpc_coef_store (
    input  wire        clk,
    input  wire        reset_n,

    input  wire        in_valid,
    input  wire [10:0] in_index,
    input  wire [1:0]  in_type,
    input  wire        in_first,
    input  wire        in_last,
    input  wire        in_error,

    input  wire        wb_valid,
    input  wire [10:0] wb_index,
    input  wire [63:0] wb_word,

    input  wire        host_req,
    input  wire        host_write,
    input  wire [10:0] host_index,
    input  wire [63:0] host_wdata,
    output reg         host_ack,
    output wire [63:0] host_rdata,

    input  wire        fetch_start,
    input  wire [10:0] fetch_column,
    input  wire        fetch_stop,
    output wire        fetch_valid,
    output wire        fetch_flag,
    input  wire        fetch_ready,
    output wire        fetch_active,

    output reg  [63:0] coef_word,
    output reg         table_ready,
    output wire        sweep_busy,
    output wire        gate_a_enable
);

    // unity gain, zero offset, statistics and flag
    localparam [63:0] INITIAL_WORD = 64'h0000_0000_0000_4000;
    localparam [6:0]  FETCH_DEPTH  = 7'd64;
    localparam [1:0]  TYPE_OBJECT  = 2'd2;

    // -----------------------------------------------------------------------
    // Initialization sweep
    // -----------------------------------------------------------------------

    // Word c is requested at R+2+c, one bank per edge in rotation.
    reg         sweep_active;
    reg  [10:0] sweep_count;

    wire        sweep_end = sweep_active & (sweep_count == 11'd2047);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sweep_active <= 1'b1;
            sweep_count  <= 11'd0;
        end else if (sweep_active) begin
            sweep_active <= ~sweep_end;
            sweep_count  <= sweep_count + 11'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Line in band A
    // -----------------------------------------------------------------------

    reg         line_active;

    wire        line_end = in_last | in_error;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            line_active <= 1'b0;
        end else if (in_first) begin
            line_active <= 1'b1;
        end else if (line_end) begin
            line_active <= 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // Parking
    // -----------------------------------------------------------------------

    // Steps 9 to 12 read address 0 of banks 0 to 3 and steps 12 to 15 load the words. A line
    // end starts at step 0, so the first read follows the last write request (E+10) by an edge.
    // The sweep end starts at step 6, which makes table_ready rise at R+2059.
    reg         park_active;
    reg  [3:0]  park_step;

    wire        park_read      = park_active & (park_step > 4'd8) & (park_step < 4'd13);
    wire [1:0]  park_read_bank = park_step[1:0] - 2'd1;
    wire        park_load      = park_active & (park_step[3:2] == 2'b11);
    wire        park_done      = park_active & (park_step == 4'd15);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            park_active <= 1'b0;
            park_step   <= 4'd0;
        end else if (line_end) begin
            park_active <= 1'b1;
            park_step   <= 4'd0;
        end else if (sweep_end) begin
            park_active <= 1'b1;
            park_step   <= 4'd6;
        end else if (park_active) begin
            park_active <= ~park_done;
            park_step   <= park_step + 4'd1;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            table_ready <= 1'b0;
        end else if (park_done) begin
            table_ready <= 1'b1;
        end
    end

    assign sweep_busy = ~table_ready;

    // -----------------------------------------------------------------------
    // Host table access
    // -----------------------------------------------------------------------

    // An access runs only while band A is idle. The request register is loaded at the grant
    // edge X, the macro is accessed at X+1 and host_ack is high in the cycle after X+2.
    reg         fetch_running;
    reg  [10:0] fetch_next;
    wire        fetch_issue;
    reg  [1:0]  host_phase;
    reg  [1:0]  host_bank;

    wire        host_grant = host_req & (host_phase == 2'd0) & ~host_ack & table_ready
                           & ~line_active & ~park_active & ~in_first & ~in_error & ~fetch_running;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            host_phase <= 2'd0;
            host_bank  <= 2'd0;
            host_ack   <= 1'b0;
        end else begin
            if (host_grant) begin
                host_phase <= 2'd1;
                host_bank  <= host_index[1:0];
            end else if (host_phase == 2'd1) begin
                host_phase <= 2'd2;
            end else begin
                host_phase <= 2'd0;
            end
            host_ack <= (host_phase == 2'd2);
        end
    end

    // -----------------------------------------------------------------------
    // Bank requests
    // -----------------------------------------------------------------------

    // Sample s is read with its request at E(s)-3, computed from sample s-4, and written back
    // with its request at E(s)+10. Parking reads address 0, so it adds nothing to the address.
    wire        line_read          = in_valid & (in_index[10:2] != 9'h1FF);
    wire [8:0]  line_read_address  = in_index[10:2] + 9'd1;

    wire [3:0]  line_read_request  = {4{line_read}}                & (4'd1 << in_index[1:0]);
    wire [3:0]  line_write_request = {4{wb_valid}}                 & (4'd1 << wb_index[1:0]);
    wire [3:0]  sweep_request      = {4{sweep_active}}             & (4'd1 << sweep_count[1:0]);
    wire [3:0]  park_request       = {4{park_read}}                & (4'd1 << park_read_bank);
    wire [3:0]  host_read_request  = {4{host_grant & ~host_write}} & (4'd1 << host_index[1:0]);
    wire [3:0]  host_write_request = {4{host_grant &  host_write}} & (4'd1 << host_index[1:0]);
    wire [3:0]  fetch_request      = {4{fetch_issue}}              & (4'd1 << fetch_next[1:0]);

    wire [3:0]  bank_busy  = line_read_request | line_write_request | sweep_request | park_request;
    wire [3:0]  bank_read  = line_read_request | park_request | host_read_request | fetch_request;
    wire [3:0]  bank_write = line_write_request | sweep_request | host_write_request;

    wire [35:0] bank_address;

    genvar bank;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : request
            assign bank_address[bank*9 +: 9] =
                  ({9{line_read_request[bank]}}  & line_read_address)
                | ({9{line_write_request[bank]}} & wb_index[10:2])
                | ({9{sweep_request[bank]}}      & sweep_count[10:2])
                | ({9{host_read_request[bank] | host_write_request[bank]}} & host_index[10:2])
                | ({9{fetch_request[bank]}}      & fetch_next[10:2]);
        end
    endgenerate

    // The write sources never overlap, so one data bus serves every bank.
    wire [63:0] write_data = ({64{wb_valid}}                & wb_word)
                           | ({64{sweep_active}}            & INITIAL_WORD)
                           | ({64{host_grant & host_write}} & host_wdata);

    // -----------------------------------------------------------------------
    // Banks
    // -----------------------------------------------------------------------

    wire [63:0] bank_data0;
    wire [63:0] bank_data1;
    wire [63:0] bank_data2;
    wire [63:0] bank_data3;

    dpc_sram u_coef_bank0 (
        .clk        (clk),
        .reset_n    (reset_n),
        .read       (bank_read[0]),
        .write      (bank_write[0]),
        .address    (bank_address[8:0]),
        .write_data (write_data),
        .read_data  (bank_data0)
    );

    dpc_sram u_coef_bank1 (
        .clk        (clk),
        .reset_n    (reset_n),
        .read       (bank_read[1]),
        .write      (bank_write[1]),
        .address    (bank_address[17:9]),
        .write_data (write_data),
        .read_data  (bank_data1)
    );

    dpc_sram u_coef_bank2 (
        .clk        (clk),
        .reset_n    (reset_n),
        .read       (bank_read[2]),
        .write      (bank_write[2]),
        .address    (bank_address[26:18]),
        .write_data (write_data),
        .read_data  (bank_data2)
    );

    dpc_sram u_coef_bank3 (
        .clk        (clk),
        .reset_n    (reset_n),
        .read       (bank_read[3]),
        .write      (bank_write[3]),
        .address    (bank_address[35:27]),
        .write_data (write_data),
        .read_data  (bank_data3)
    );

    // -----------------------------------------------------------------------
    // Read data select
    // -----------------------------------------------------------------------

    wire [1:0]  line_next_bank = in_index[1:0] + 2'd1;
    wire [1:0]  read_select    = host_ack    ? host_bank
                               : park_active ? 2'd0
                               : line_next_bank;

    wire [63:0] read_word      = (read_select == 2'd0) ? bank_data0
                               : (read_select == 2'd1) ? bank_data1
                               : (read_select == 2'd2) ? bank_data2
                               : bank_data3;

    assign host_rdata = read_word;

    // -----------------------------------------------------------------------
    // Parked words and coefficient word
    // -----------------------------------------------------------------------

    // The coefficient word holds the parked word of sample 0 while band A is idle, and the
    // parked words of samples 1 to 3 wait here until E(1) to E(3). Its statistics fields (mean and
    // msq, bits 62 to 36) go to dpc_stats alone, whose clock is stopped on object lines, so samples
    // 1 to 2047 of an object line leave them as they are. Parking and host writes load whole words.
    reg  [63:0] parked_word1;
    reg  [63:0] parked_word2;
    reg  [63:0] parked_word3;

    wire        host_park      = host_grant & host_write & (host_index[10:2] == 9'd0);
    wire [3:0]  host_park_bank = {4{host_park}} & (4'd1 << host_index[1:0]);
    wire [3:0]  park_load_bank = {4{park_load}} & (4'd1 << park_step[1:0]);

    wire        line_load      = in_valid & ~in_last;
    wire        stats_load     = line_load & (in_type != TYPE_OBJECT);
    wire        line_parked    = (in_index[10:2] == 9'd0) & (in_index[1:0] != 2'd3);
    wire [63:0] parked_next    = (in_index[1:0] == 2'd0) ? parked_word1
                               : (in_index[1:0] == 2'd1) ? parked_word2
                               : parked_word3;
    wire [63:0] line_word      = line_parked ? parked_next : read_word;

    // gain, offset and flag
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            coef_word[35:0] <= 36'd0;
            coef_word[63]   <= 1'b0;
        end else if (host_park_bank[0]) begin
            coef_word[35:0] <= host_wdata[35:0];
            coef_word[63]   <= host_wdata[63];
        end else if (park_load_bank[0]) begin
            coef_word[35:0] <= read_word[35:0];
            coef_word[63]   <= read_word[63];
        end else if (line_load) begin
            coef_word[35:0] <= line_word[35:0];
            coef_word[63]   <= line_word[63];
        end
    end

    // mean and msq
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            coef_word[62:36] <= 27'd0;
        end else if (host_park_bank[0]) begin
            coef_word[62:36] <= host_wdata[62:36];
        end else if (park_load_bank[0]) begin
            coef_word[62:36] <= read_word[62:36];
        end else if (stats_load) begin
            coef_word[62:36] <= line_word[62:36];
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            parked_word1 <= 64'd0;
        end else if (host_park_bank[1]) begin
            parked_word1 <= host_wdata;
        end else if (park_load_bank[1]) begin
            parked_word1 <= bank_data1;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            parked_word2 <= 64'd0;
        end else if (host_park_bank[2]) begin
            parked_word2 <= host_wdata;
        end else if (park_load_bank[2]) begin
            parked_word2 <= bank_data2;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            parked_word3 <= 64'd0;
        end else if (host_park_bank[3]) begin
            parked_word3 <= host_wdata;
        end else if (park_load_bank[3]) begin
            parked_word3 <= bank_data3;
        end
    end

    // -----------------------------------------------------------------------
    // Stored flag fetch
    // -----------------------------------------------------------------------

    // Columns are read in order in bank slots that the line schedule and parking leave free.
    // A flag reaches the queue three edges after its request, so a request is made only while
    // the queue has room for every flag in flight. The queue lets the fetch run up to 64 columns
    // ahead of the window, which takes column c as late as B + 41 + c, so every column is read
    // before a line that starts after B writes it back (from B + 12 + c on).
    reg         fetch_issued;
    reg  [2:0]  fetch_stage_valid;
    reg  [5:0]  fetch_stage_bank;
    reg  [63:0] fetch_queue;
    reg  [5:0]  fetch_write_pointer;
    reg  [5:0]  fetch_read_pointer;
    reg  [6:0]  fetch_count;

    wire [1:0]  fetch_data_bank  = fetch_stage_bank[5:4];
    wire        fetch_data       = (fetch_data_bank == 2'd0) ? bank_data0[63]
                                 : (fetch_data_bank == 2'd1) ? bank_data1[63]
                                 : (fetch_data_bank == 2'd2) ? bank_data2[63]
                                 : bank_data3[63];

    wire        fetch_push       = fetch_stage_valid[2];
    wire        fetch_pop        = (fetch_count != 7'd0) & fetch_ready;
    wire [6:0]  fetch_load       = fetch_count + {6'd0, fetch_stage_valid[0]}
                                               + {6'd0, fetch_stage_valid[1]}
                                               + {6'd0, fetch_stage_valid[2]};
    wire [6:0]  fetch_count_next = fetch_count + {6'd0, fetch_push} - {6'd0, fetch_pop};
    wire        fetch_done       = fetch_running & fetch_issued & (fetch_stage_valid == 3'd0)
                                 & (fetch_count_next == 7'd0);

    assign fetch_issue = fetch_running & ~fetch_issued & (fetch_load < FETCH_DEPTH)
                       & ~bank_busy[fetch_next[1:0]];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            fetch_running       <= 1'b0;
            fetch_next          <= 11'd0;
            fetch_issued        <= 1'b0;
            fetch_stage_valid   <= 3'd0;
            fetch_stage_bank    <= 6'd0;
            fetch_write_pointer <= 6'd0;
            fetch_read_pointer  <= 6'd0;
            fetch_count         <= 7'd0;
        end else if (fetch_start) begin
            fetch_running       <= 1'b1;
            fetch_next          <= fetch_column;
            fetch_issued        <= 1'b0;
            fetch_stage_valid   <= 3'd0;
            fetch_write_pointer <= 6'd0;
            fetch_read_pointer  <= 6'd0;
            fetch_count         <= 7'd0;
        end else if (fetch_stop | fetch_done) begin
            fetch_running       <= 1'b0;
            fetch_stage_valid   <= 3'd0;
            fetch_write_pointer <= 6'd0;
            fetch_read_pointer  <= 6'd0;
            fetch_count         <= 7'd0;
        end else if (fetch_running) begin
            if (fetch_issue) begin
                fetch_next   <= fetch_next + 11'd1;
                fetch_issued <= (fetch_next == 11'd2047);
            end
            fetch_stage_valid   <= {fetch_stage_valid[1:0], fetch_issue};
            fetch_stage_bank    <= {fetch_stage_bank[3:0], fetch_next[1:0]};
            fetch_write_pointer <= fetch_write_pointer + {5'd0, fetch_push};
            fetch_read_pointer  <= fetch_read_pointer + {5'd0, fetch_pop};
            fetch_count         <= fetch_count_next;

            // A line write-back must not reach a column that the fetch has yet to read.
            if (wb_valid & ~fetch_issued) begin
                assert (wb_index < fetch_next);
            end
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            fetch_queue <= 64'd0;
        end else if (fetch_running & fetch_push) begin
            fetch_queue[fetch_write_pointer] <= fetch_data;
        end
    end

    assign fetch_valid  = (fetch_count != 7'd0);
    assign fetch_flag   = fetch_queue[fetch_read_pointer];
    assign fetch_active = fetch_running;

    // -----------------------------------------------------------------------
    // Band A clock gate enable
    // -----------------------------------------------------------------------

    // a_busy keeps the gate open while band A has work, and for two edges after a macro request,
    // which the access and the read data register need. The other terms come from registers of
    // the units that start band A work, so the gate opens for the edge that captures them.
    reg         a_busy;
    reg         request_sent;

    wire        request_any = |(bank_read | bank_write);
    wire        busy_next   = (sweep_active & ~sweep_end)
                            | in_first | (line_active & ~line_end)
                            | line_end | sweep_end | (park_active & ~park_done)
                            | host_grant | (host_phase != 2'd0)
                            | fetch_start | (fetch_running & ~fetch_stop & ~fetch_done)
                            | request_any | request_sent;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            a_busy       <= 1'b1;
            request_sent <= 1'b0;
        end else begin
            a_busy       <= busy_next;
            request_sent <= request_any;
        end
    end

    assign gate_a_enable = a_busy | in_first | in_error | host_req | fetch_start;

endmodule
