// ---------------------------------------------------------------------------
// dpc_config.v  Packet check, registers, counters, table access and replies
// ---------------------------------------------------------------------------

module dpc_config (
    input  wire        clk,
    input  wire        reset_n,

    input  wire        pkt_valid,
    input  wire [15:0] pkt_data,
    input  wire        pkt_last,
    input  wire        pkt_abort,
    input  wire        in_first,

    input  wire        event_framing,
    input  wire        event_dropped,
    input  wire        event_overflow,
    input  wire        sweep_busy,
    input  wire        synchronized,
    input  wire        flags_judged,

    output wire        host_req,
    output reg         host_write,
    output reg  [10:0] host_index,
    output reg  [63:0] host_wdata,
    input  wire        host_ack,
    input  wire [63:0] host_rdata,

    output reg         reply_valid,
    output reg  [15:0] reply_data,
    output reg         reply_last,
    output reg  [5:0]  reply_length,
    input  wire        reply_ready,
    input  wire        reply_done,

    output reg  [2:0]  shadow_control,
    output reg  [3:0]  shadow_shift_offset,
    output reg  [3:0]  shadow_shift_gain,
    output reg  [3:0]  shadow_shift_stats,
    output reg  [15:0] shadow_target,
    output reg  [7:0]  shadow_flag_on,
    output reg  [7:0]  shadow_flag_off,
    output reg  [14:0] shadow_flag_floor,
    output reg  [10:0] shadow_mean_limit,
    output reg  [7:0]  shadow_settle,
    output reg  [15:0] timeout
);

    // opcodes
    localparam [3:0]  OP_REG_WRITE    = 4'h1;
    localparam [3:0]  OP_REG_READ     = 4'h2;
    localparam [3:0]  OP_TABLE_WRITE  = 4'h3;
    localparam [3:0]  OP_TABLE_READ   = 4'h4;

    // register map
    localparam [7:0]  ADDR_ID         = 8'h00;
    localparam [7:0]  ADDR_CONTROL    = 8'h01;
    localparam [7:0]  ADDR_SHIFTS     = 8'h02;
    localparam [7:0]  ADDR_TARGET     = 8'h03;
    localparam [7:0]  ADDR_FLAG_ON    = 8'h04;
    localparam [7:0]  ADDR_FLAG_OFF   = 8'h05;
    localparam [7:0]  ADDR_FLAG_FLOOR = 8'h06;
    localparam [7:0]  ADDR_MEAN_LIMIT = 8'h07;
    localparam [7:0]  ADDR_SETTLE     = 8'h08;
    localparam [7:0]  ADDR_TIMEOUT    = 8'h09;
    localparam [7:0]  ADDR_STATUS     = 8'h10;
    localparam [7:0]  ADDR_BAD        = 8'h11;
    localparam [7:0]  ADDR_BUSY       = 8'h12;
    localparam [7:0]  ADDR_DROPPED    = 8'h13;
    localparam [7:0]  ADDR_FRAMING    = 8'h14;
    localparam [7:0]  ADDR_OVERFLOWS  = 8'h15;

    // reset values
    localparam [15:0] BLOCK_ID        = 16'h5D9C;
    localparam [2:0]  RESET_CONTROL   = 3'h7;
    localparam [11:0] RESET_SHIFTS    = 12'h444;
    localparam [15:0] RESET_TARGET    = 16'h8000;
    localparam [7:0]  RESET_FLAG_ON   = 8'h80;
    localparam [7:0]  RESET_FLAG_OFF  = 8'h40;
    localparam [14:0] RESET_FLOOR     = 15'h0040;
    localparam [10:0] RESET_LIMIT     = 11'h200;
    localparam [7:0]  RESET_SETTLE    = 8'h40;
    localparam [15:0] RESET_TIMEOUT   = 16'h0880;

    localparam [15:0] CRC_INITIAL     = 16'hFFFF;
    localparam [15:0] CRC_POLYNOMIAL  = 16'h1021;

    // CRC-16/IBM-3740 over one word, most significant bit first
    function [15:0] crc_update;
        input [15:0] crc;
        input [15:0] word;
        integer      bit_index;
        reg   [15:0] value;
        begin
            value = crc;
            for (bit_index = 15; bit_index >= 0; bit_index = bit_index - 1) begin
                if (value[15] ^ word[bit_index]) begin
                    value = {value[14:0], 1'b0} ^ CRC_POLYNOMIAL;
                end else begin
                    value = {value[14:0], 1'b0};
                end
            end
            crc_update = value;
        end
    endfunction

    // Saturating event counter. An event at the clearing edge still counts.
    function [15:0] counter_next;
        input [15:0] value;
        input        clear;
        input        increment;
        reg   [15:0] base;
        begin
            base = clear ? 16'd0 : value;
            if (increment && base != 16'hFFFF) begin
                counter_next = base + 16'd1;
            end else begin
                counter_next = base;
            end
        end
    endfunction

    // -----------------------------------------------------------------------
    // Packet receive
    // -----------------------------------------------------------------------

    reg  [2:0]  receive_count;
    reg  [15:0] packet_header;
    reg  [63:0] packet_data;
    reg  [15:0] packet_crc;
    reg         packet_end;
    reg         packet_aborted;
    reg  [2:0]  packet_length;

    wire [15:0] crc_start    = (receive_count == 3'd0) ? CRC_INITIAL : packet_crc;
    wire [15:0] crc_received = crc_update(crc_start, pkt_data);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            receive_count <= 3'd0;
            packet_crc    <= CRC_INITIAL;
        end else if (pkt_valid) begin
            receive_count <= pkt_last ? 3'd0 : receive_count + 3'd1;
            packet_crc    <= crc_received;
        end else if (pkt_abort) begin
            receive_count <= 3'd0;
        end
    end

    // header and four argument words, the CRC word is not kept
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            packet_header <= 16'd0;
            packet_data   <= 64'd0;
        end else if (pkt_valid) begin
            case (receive_count)
                3'd0:    packet_header       <= pkt_data;
                3'd1:    packet_data[63:48]  <= pkt_data;
                3'd2:    packet_data[47:32]  <= pkt_data;
                3'd3:    packet_data[31:16]  <= pkt_data;
                3'd4:    packet_data[15:0]   <= pkt_data;
                default: ;
            endcase
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            packet_end     <= 1'b0;
            packet_aborted <= 1'b0;
            packet_length  <= 3'd0;
        end else begin
            packet_end     <= pkt_last | pkt_abort;
            packet_aborted <= pkt_abort;
            if (pkt_last) begin
                packet_length <= receive_count + 3'd1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Packet check
    // -----------------------------------------------------------------------

    // The CRC runs over the CRC word too, so a good packet leaves zero.
    wire [3:0]  opcode          = packet_header[15:12];
    wire        register_clean  = (packet_header[11:8] == 4'd0);
    wire        table_clean     = ~packet_header[11];
    wire [2:0]  count_field     = packet_data[50:48];
    wire [11:0] read_end        = {1'b0, packet_header[10:0]} + {9'd0, count_field};
    wire        count_good      = (packet_data[63:51] == 13'd0)
                                & (count_field != 3'd0)
                                & (read_end <= 12'd2048);

    wire        is_reg_write    = (opcode == OP_REG_WRITE)   & register_clean & (packet_length == 3'd3);
    wire        is_reg_read     = (opcode == OP_REG_READ)    & register_clean & (packet_length == 3'd2);
    wire        is_table_write  = (opcode == OP_TABLE_WRITE) & table_clean    & (packet_length == 3'd6);
    wire        is_table_read   = (opcode == OP_TABLE_READ)  & table_clean    & (packet_length == 3'd3) & count_good;

    wire        packet_good     = ~packet_aborted
                                & (packet_crc == 16'd0)
                                & (is_reg_write | is_reg_read | is_table_write | is_table_read);

    reg         pending;

    wire        packet_bad      = packet_end & ~packet_good;
    wire        packet_busy     = packet_end & packet_good & pending;
    wire        packet_accept   = packet_end & packet_good & ~pending;

    // -----------------------------------------------------------------------
    // Request
    // -----------------------------------------------------------------------

    reg  [15:0] request_header;
    reg         access_start;
    reg         access_strobe;
    reg         access_done;
    reg         table_active;
    reg  [2:0]  read_entry;
    reg  [447:0] readback;

    wire        request_write    = (request_header[15:12] == OP_REG_WRITE);
    wire        request_register = request_write | (request_header[15:12] == OP_REG_READ);
    wire [2:0]  read_count       = host_wdata[50:48];
    wire        table_last       = host_write | (read_entry == read_count - 3'd1);
    wire        table_taken      = table_active & host_ack;
    wire        readback_load    = table_taken & ~host_write;

    // Masked by the acknowledge so that the store never sees one request twice
    assign host_req = table_active & ~host_ack;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            request_header <= 16'd0;
            host_wdata     <= 64'd0;
            reply_length   <= 6'd0;
        end else if (packet_accept) begin
            request_header <= packet_header;
            host_wdata     <= packet_data;
            if (is_table_read) begin
                reply_length <= {1'b0, count_field, 2'b10};
            end else if (is_table_write) begin
                reply_length <= 6'd2;
            end else begin
                reply_length <= 6'd3;
            end
        end
    end

    // register access: write at the second edge after the check
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            access_start  <= 1'b0;
            access_strobe <= 1'b0;
            access_done   <= 1'b0;
        end else begin
            access_start  <= packet_accept & (is_reg_write | is_reg_read);
            access_strobe <= access_start;
            access_done   <= access_strobe;
        end
    end

    // table access through the host port
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            table_active <= 1'b0;
            host_write   <= 1'b0;
            host_index   <= 11'd0;
            read_entry   <= 3'd0;
        end else if (packet_accept) begin
            table_active <= is_table_write | is_table_read;
            host_write   <= is_table_write;
            host_index   <= packet_header[10:0];
            read_entry   <= 3'd0;
        end else if (table_taken) begin
            table_active <= ~table_last;
            host_index   <= host_index + 11'd1;
            read_entry   <= read_entry + 3'd1;
        end
    end

    // readback words, entry k at bits 64 k + 63 to 64 k
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            readback <= 448'd0;
        end else if (readback_load) begin
            case (read_entry)
                3'd0:    readback[63:0]    <= host_rdata;
                3'd1:    readback[127:64]  <= host_rdata;
                3'd2:    readback[191:128] <= host_rdata;
                3'd3:    readback[255:192] <= host_rdata;
                3'd4:    readback[319:256] <= host_rdata;
                3'd5:    readback[383:320] <= host_rdata;
                default: readback[447:384] <= host_rdata;
            endcase
        end
    end

    // -----------------------------------------------------------------------
    // Registers
    // -----------------------------------------------------------------------

    reg  [2:0]  control;
    reg  [11:0] shifts;
    reg  [15:0] target;
    reg  [7:0]  flag_on;
    reg  [7:0]  flag_off;
    reg  [14:0] flag_floor;
    reg  [10:0] mean_limit;
    reg  [7:0]  settle;
    reg  [15:0] bad_packets;
    reg  [15:0] busy_packets;
    reg  [15:0] dropped_lines;
    reg  [15:0] framing_errors;
    reg  [15:0] overflows;

    wire        register_write  = access_strobe & request_write;
    wire [7:0]  address         = request_header[7:0];
    wire [15:0] write_data      = host_wdata[63:48];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            control    <= RESET_CONTROL;
            shifts     <= RESET_SHIFTS;
            target     <= RESET_TARGET;
            flag_on    <= RESET_FLAG_ON;
            flag_off   <= RESET_FLAG_OFF;
            flag_floor <= RESET_FLOOR;
            mean_limit <= RESET_LIMIT;
            settle     <= RESET_SETTLE;
            timeout    <= RESET_TIMEOUT;
        end else if (register_write) begin
            case (address)
                ADDR_CONTROL:    control    <= write_data[2:0];
                ADDR_SHIFTS:     shifts     <= write_data[11:0];
                ADDR_TARGET:     target     <= write_data;
                ADDR_FLAG_ON:    flag_on    <= write_data[7:0];
                ADDR_FLAG_OFF:   flag_off   <= write_data[7:0];
                ADDR_FLAG_FLOOR: flag_floor <= write_data[14:0];
                ADDR_MEAN_LIMIT: mean_limit <= write_data[10:0];
                ADDR_SETTLE:     settle     <= write_data[7:0];
                ADDR_TIMEOUT:    timeout    <= write_data;
                default: ;
            endcase
        end
    end

    // counters
    wire        clear_bad       = register_write & (address == ADDR_BAD);
    wire        clear_busy      = register_write & (address == ADDR_BUSY);
    wire        clear_dropped   = register_write & (address == ADDR_DROPPED);
    wire        clear_framing   = register_write & (address == ADDR_FRAMING);
    wire        clear_overflows = register_write & (address == ADDR_OVERFLOWS);

    wire [15:0] bad_next        = counter_next(bad_packets, clear_bad, packet_bad);
    wire [15:0] busy_next       = counter_next(busy_packets, clear_busy, packet_busy);
    wire [15:0] dropped_next    = counter_next(dropped_lines, clear_dropped, event_dropped);
    wire [15:0] framing_next    = counter_next(framing_errors, clear_framing, event_framing);
    wire [15:0] overflows_next  = counter_next(overflows, clear_overflows, event_overflow);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            bad_packets    <= 16'd0;
            busy_packets   <= 16'd0;
            dropped_lines  <= 16'd0;
            framing_errors <= 16'd0;
            overflows      <= 16'd0;
        end else begin
            if (clear_bad | packet_bad) begin
                bad_packets <= bad_next;
            end
            if (clear_busy | packet_busy) begin
                busy_packets <= busy_next;
            end
            if (clear_dropped | event_dropped) begin
                dropped_lines <= dropped_next;
            end
            if (clear_framing | event_framing) begin
                framing_errors <= framing_next;
            end
            if (clear_overflows | event_overflow) begin
                overflows <= overflows_next;
            end
        end
    end

    // read value, taken one edge after the write
    reg  [15:0] register_value;

    always @(*) begin
        case (address)
            ADDR_ID:         register_value = BLOCK_ID;
            ADDR_CONTROL:    register_value = {13'd0, control};
            ADDR_SHIFTS:     register_value = {4'd0, shifts};
            ADDR_TARGET:     register_value = target;
            ADDR_FLAG_ON:    register_value = {8'd0, flag_on};
            ADDR_FLAG_OFF:   register_value = {8'd0, flag_off};
            ADDR_FLAG_FLOOR: register_value = {1'b0, flag_floor};
            ADDR_MEAN_LIMIT: register_value = {5'd0, mean_limit};
            ADDR_SETTLE:     register_value = {8'd0, settle};
            ADDR_TIMEOUT:    register_value = timeout;
            ADDR_STATUS:     register_value = {13'd0, flags_judged, synchronized, sweep_busy};
            ADDR_BAD:        register_value = bad_packets;
            ADDR_BUSY:       register_value = busy_packets;
            ADDR_DROPPED:    register_value = dropped_lines;
            ADDR_FRAMING:    register_value = framing_errors;
            ADDR_OVERFLOWS:  register_value = overflows;
            default:         register_value = 16'd0;
        endcase
    end

    // -----------------------------------------------------------------------
    // Shadow registers
    // -----------------------------------------------------------------------

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            shadow_control      <= RESET_CONTROL;
            shadow_shift_offset <= RESET_SHIFTS[3:0];
            shadow_shift_gain   <= RESET_SHIFTS[7:4];
            shadow_shift_stats  <= RESET_SHIFTS[11:8];
            shadow_target       <= RESET_TARGET;
            shadow_flag_on      <= RESET_FLAG_ON;
            shadow_flag_off     <= RESET_FLAG_OFF;
            shadow_flag_floor   <= RESET_FLOOR;
            shadow_mean_limit   <= RESET_LIMIT;
            shadow_settle       <= RESET_SETTLE;
        end else if (in_first) begin
            shadow_control      <= control;
            shadow_shift_offset <= shifts[3:0];
            shadow_shift_gain   <= shifts[7:4];
            shadow_shift_stats  <= shifts[11:8];
            shadow_target       <= target;
            shadow_flag_on      <= flag_on;
            shadow_flag_off     <= flag_off;
            shadow_flag_floor   <= flag_floor;
            shadow_mean_limit   <= mean_limit;
            shadow_settle       <= settle;
        end
    end

    // -----------------------------------------------------------------------
    // Reply
    // -----------------------------------------------------------------------

    reg  [15:0] reply_value;
    reg  [4:0]  reply_word;
    reg  [15:0] reply_crc;
    reg  [63:0] readback_entry;
    reg  [15:0] readback_word;

    wire        reply_start     = access_done | (table_taken & table_last);
    wire        reply_taken     = reply_valid & reply_ready;
    wire [4:0]  word_next       = reply_word + 5'd1;
    wire        next_is_crc     = ({1'b0, word_next} == reply_length - 6'd1);
    wire [15:0] crc_next        = crc_update(reply_crc, reply_data);

    // reply word k + 1 of a table read is readback word k
    always @(*) begin
        case (reply_word[4:2])
            3'd0:    readback_entry = readback[63:0];
            3'd1:    readback_entry = readback[127:64];
            3'd2:    readback_entry = readback[191:128];
            3'd3:    readback_entry = readback[255:192];
            3'd4:    readback_entry = readback[319:256];
            3'd5:    readback_entry = readback[383:320];
            default: readback_entry = readback[447:384];
        endcase
    end

    always @(*) begin
        case (reply_word[1:0])
            2'd0:    readback_word = readback_entry[63:48];
            2'd1:    readback_word = readback_entry[47:32];
            2'd2:    readback_word = readback_entry[31:16];
            default: readback_word = readback_entry[15:0];
        endcase
    end

    wire [15:0] data_next = next_is_crc      ? crc_next
                          : request_register ? reply_value
                          :                    readback_word;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            reply_value <= 16'd0;
        end else if (access_done) begin
            reply_value <= register_value;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            reply_valid <= 1'b0;
            reply_data  <= 16'd0;
            reply_last  <= 1'b0;
            reply_word  <= 5'd0;
            reply_crc   <= CRC_INITIAL;
        end else if (reply_start) begin
            reply_valid <= 1'b1;
            reply_data  <= request_header;
            reply_last  <= 1'b0;
            reply_word  <= 5'd0;
            reply_crc   <= CRC_INITIAL;
        end else if (reply_taken) begin
            if (reply_last) begin
                reply_valid <= 1'b0;
            end else begin
                reply_data  <= data_next;
                reply_last  <= next_is_crc;
                reply_word  <= word_next;
                reply_crc   <= crc_next;
            end
        end
    end

    // one packet at a time, from its check until its reply's last beat is transferred
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pending <= 1'b0;
        end else if (packet_accept) begin
            pending <= 1'b1;
        end else if (reply_done) begin
            pending <= 1'b0;
        end
    end

endmodule
