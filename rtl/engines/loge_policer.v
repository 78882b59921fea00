`include "loge_defs.vh"

module loge_policer (
    input  wire                          clk,
    input  wire                          rst_n,
    input  wire [31:0]                   time_now,
    input  wire [4:0]                    tick_shift,
    input  wire                          disp_valid,
    output wire                          disp_ready,
    input  wire [`EVENT_W-1:0]           disp_event,
    input  wire [`TIME_W+`LEN_W+`ACTION_W+`FLOW_ENTRY_W:0] disp_data,
    output wire                          done_valid,
    input  wire                          done_ready,
    output wire [`EVENT_W-1:0]           done_event,
    output wire [`STATUS_W-1:0]          done_status,
    output wire [1:0]                    done_color,
    // action and profile tables
    output wire                          action_req,
    output wire [`ACTION_W-1:0]          action_index,
    input  wire                          action_grant,
    input  wire                          action_valid,
    input  wire [`ACT_W-1:0]             action_data,
    output wire                          profile_req,
    output wire [5:0]                    profile_addr,
    input  wire                          profile_grant,
    input  wire                          profile_valid,
    input  wire [47:0]                   profile_data,
    // SRAM requester
    output wire                          sram_req_valid,
    input  wire                          sram_req_ready,
    output wire                          sram_req_write,
    output wire [`SRAM_ADDR_W-1:0]       sram_req_addr,
    output wire [`SRAM_DATA_W-1:0]       sram_req_wdata,
    input  wire                          sram_rsp_valid,
    input  wire [`SRAM_DATA_W-1:0]       sram_rsp_data,
    input  wire                          sram_rsp_error,
    // colour statistics
    output reg                           stat_valid,
    output reg  [`STAT_ID_W-1:0]         stat_id,
    output reg  [`LEN_W-1:0]             stat_bytes
);

    localparam F_IDLE    = 2'd0;
    localparam F_ACTION  = 2'd1;
    localparam F_PROFILE = 2'd2;
    localparam F_PASS    = 2'd3;

    localparam B_IDLE  = 3'd0;
    localparam B_LOAD  = 3'd1;
    localparam B_MUL   = 3'd2;
    localparam B_SUM   = 3'd3;
    localparam B_COLOR = 3'd4;
    localparam B_WRITE = 3'd5;
    localparam B_DONE  = 3'd6;

    // context between the front end (tables, meter read) and the back end (arithmetic)
    localparam CONTEXT_W = 9 + 11 + 11 + 1 + 6 + 1 + 1 + 17 + 4 + 44;

    wire                 context_full, context_empty;
    wire [CONTEXT_W-1:0] context_head;
    wire                 read_full, read_empty;
    wire [36:0]          read_head;
    wire                 tag_full, tag_empty, tag_head;

    // front end
    reg [1:0]               front_state;
    reg [`EVENT_W-1:0]      front_event;
    reg [`LEN_W-1:0]        front_length;
    reg [`ACTION_W-1:0]     front_action;
    reg [`FLOW_ENTRY_W-1:0] front_entry;
    reg [10:0]              front_tick;
    reg                     action_asked;
    reg [5:0]               front_profile;
    reg                     front_red_drop;
    reg                     profile_asked, profile_got;
    reg [47:0]              profile_word;
    reg                     meter_read_issued;

    wire unused_fifo = &{1'b0, read_full, tag_empty};
    wire unused_action_bits = &{1'b0, action_data[35:8], action_data[0]};

    wire [`TIME_W-1:0] arrival       = disp_data[`LEN_W+`ACTION_W+`FLOW_ENTRY_W +: `TIME_W];
    wire               disp_no_entry = disp_data[`TIME_W+`LEN_W+`ACTION_W+`FLOW_ENTRY_W];

    // the arrival carries only 20 bits, the local clock supplies the rest
    wire [19:0] age_low      = time_now[19:0] - arrival;
    wire [31:0] arrival_full = time_now - {{12{age_low[19]}}, age_low};
    wire        unused_arrival = &{1'b0, arrival_full[31:27], arrival_full[11:0]};
    reg  [10:0] arrival_tick;
    always @(*)
        case (tick_shift)
            5'd12:   arrival_tick = arrival_full[22:12];
            5'd13:   arrival_tick = arrival_full[23:13];
            5'd14:   arrival_tick = arrival_full[24:14];
            5'd15:   arrival_tick = arrival_full[25:15];
            default: arrival_tick = arrival_full[26:16];
        endcase

    assign disp_ready   = rst_n && (front_state == F_IDLE) && !context_full;
    assign action_req   = (front_state == F_ACTION) && !action_asked;
    assign action_index = front_action;
    assign profile_req  = (front_state == F_PROFILE) && !profile_asked;
    assign profile_addr = front_profile;

    wire front_read_want = (front_state == F_PROFILE) && !meter_read_issued;
    wire front_finish    = (front_state == F_PROFILE) && profile_got && meter_read_issued;
    wire front_unmetered = (front_state == F_ACTION) && action_valid && (action_data[`ACT_PROFILE] == 6'd0);
    wire front_pass      = front_state == F_PASS;
    wire context_push    = front_finish || front_unmetered || front_pass;

    // back end
    reg [2:0]  back_state;
    reg [2:0]  mul_step;
    reg [10:0] elapsed;
    reg [21:0] committed_addend, peak_addend, committed_addend3, peak_addend3;
    reg [21:0] committed_credit, peak_credit;
    reg [10:0] committed_level, peak_level;
    reg [11:0] charge;
    reg        buckets_full, meter_error;
    reg [1:0]  color;

    wire [`EVENT_W-1:0]      back_event    = context_head[104:96];
    wire [`LEN_W-1:0]        back_length   = context_head[95:85];
    wire [10:0]              back_tick     = context_head[84:74];
    wire                     back_red_drop = context_head[73];
    wire [5:0]               back_profile  = context_head[72:67];
    wire                     back_metered  = context_head[66];
    wire                     back_written  = context_head[65];
    wire [`FLOW_ENTRY_W-1:0] back_entry    = context_head[64:48];
    wire [3:0]               unit_shift    = context_head[47:44];
    wire [10:0]              cir_inc       = context_head[43:33];
    wire [10:0]              cbs           = context_head[32:22];
    wire [10:0]              pir_inc       = context_head[21:11];
    wire [10:0]              pbs           = context_head[10:0];

    wire back_write_want = back_state == B_WRITE;

    // SRAM port, write-backs first
    assign sram_req_valid = (back_write_want || front_read_want) && !tag_full;
    assign sram_req_write = back_write_want;
    assign sram_req_addr  = back_write_want ? {back_entry, 2'd3} : {front_entry, 2'd3};
    assign sram_req_wdata = back_metered ? {3'b000, back_tick, committed_level, peak_level} : 36'd0;
    wire   sram_issued    = sram_req_valid && sram_req_ready;

    loge_engine_fifo #(.WIDTH(1), .ADDR_WIDTH(3)) tags (
        .clk(clk), .rst_n(rst_n),
        .push(sram_issued), .push_data(!back_write_want), .full(tag_full),
        .pop(sram_rsp_valid), .pop_data(tag_head), .empty(tag_empty)
    );

    loge_engine_fifo #(.WIDTH(37), .ADDR_WIDTH(2)) reads (
        .clk(clk), .rst_n(rst_n),
        .push(sram_rsp_valid && tag_head), .push_data({sram_rsp_error, sram_rsp_data}), .full(read_full),
        .pop(done_valid && done_ready && back_metered), .pop_data(read_head), .empty(read_empty)
    );

    loge_engine_fifo #(.WIDTH(CONTEXT_W), .ADDR_WIDTH(2)) contexts (
        .clk(clk), .rst_n(rst_n),
        .push(context_push),
        .push_data({front_event, front_length, front_tick, front_red_drop,
                    front_unmetered || front_pass ? 6'd0 : front_profile, front_finish, !front_pass,
                    front_entry, profile_word}),
        .full(context_full),
        .pop(done_valid && done_ready), .pop_data(context_head), .empty(context_empty)
    );

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            front_state       <= F_IDLE;
            action_asked      <= 1'b0;
            profile_asked     <= 1'b0;
            profile_got       <= 1'b0;
            meter_read_issued <= 1'b0;
        end else
            case (front_state)
                F_IDLE:
                    if (disp_valid && disp_ready) begin
                        front_state  <= disp_no_entry ? F_PASS : F_ACTION;
                        action_asked <= 1'b0;
                    end
                F_PASS:
                    front_state <= F_IDLE;
                F_ACTION: begin
                    if (action_grant)
                        action_asked <= 1'b1;
                    if (action_valid) begin
                        front_state       <= (action_data[`ACT_PROFILE] == 6'd0) ? F_IDLE : F_PROFILE;
                        profile_asked     <= 1'b0;
                        profile_got       <= 1'b0;
                        meter_read_issued <= 1'b0;
                    end
                end
                F_PROFILE: begin
                    if (profile_grant)
                        profile_asked <= 1'b1;
                    if (profile_valid)
                        profile_got <= 1'b1;
                    if (sram_issued && !back_write_want)
                        meter_read_issued <= 1'b1;
                    if (front_finish)
                        front_state <= F_IDLE;
                end
            endcase

    always @(posedge clk) begin
        if (disp_valid && disp_ready) begin
            front_event  <= disp_event;
            front_length <= disp_data[`ACTION_W+`FLOW_ENTRY_W +: `LEN_W];
            front_action <= disp_data[`FLOW_ENTRY_W +: `ACTION_W];
            front_entry  <= disp_data[`FLOW_ENTRY_W-1:0];
            front_tick   <= arrival_tick;
        end
        if (action_valid) begin
            front_profile  <= action_data[`ACT_PROFILE];
            front_red_drop <= action_data[`ACT_RED_DROP];
        end
        if (profile_valid)
            profile_word <= profile_data;
    end

    // back end: refill both buckets, colour, write the meter word back
    wire [36:0] meter       = read_head;
    wire [2:0]  idle_age    = meter[`METER_AGE];
    wire [10:0] stored_tick = meter[32:22];
    wire [10:0] stored_tc   = meter[21:11];
    wire [10:0] stored_tp   = meter[10:0];
    wire [11:0] length_fcs  = {1'b0, back_length} + 12'd4;
    wire [22:0] charge_wide = ({11'd0, length_fcs} + ((23'd1 << unit_shift) - 23'd1)) >> unit_shift;

    wire        unused_charge = &{1'b0, charge_wide[22:12]};
    wire [22:0] committed_sum = {12'd0, committed_level} + {1'b0, committed_credit};
    wire [22:0] peak_sum      = {12'd0, peak_level} + {1'b0, peak_credit};

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            back_state <= B_IDLE;
            stat_valid <= 1'b0;
        end else begin
            stat_valid <= 1'b0;
            case (back_state)
                // profile 0 writes age 0 and zero state without a read, an event without
                // an entry passes green with neither
                B_IDLE:
                    if (!context_empty)
                        back_state <= back_metered ? B_LOAD : back_written ? B_WRITE : B_DONE;
                B_LOAD:
                    if (!read_empty)
                        back_state <= meter[36] ? B_DONE : B_MUL;
                B_MUL:
                    if (mul_step == 3'd5)
                        back_state <= B_SUM;
                B_SUM:   back_state <= B_COLOR;
                B_COLOR: back_state <= B_WRITE;
                B_WRITE:
                    if (sram_issued)
                        back_state <= B_DONE;
                default:
                    if (done_ready) begin
                        back_state <= B_IDLE;
                        stat_valid <= back_metered && !meter_error;
                    end
            endcase
        end

    always @(posedge clk) begin
        case (back_state)
            B_IDLE: begin
                meter_error <= 1'b0;
                color       <= `COLOR_GREEN;
            end
            B_LOAD: begin
                meter_error       <= meter[36];
                buckets_full      <= idle_age >= 3'd2;
                elapsed           <= back_tick - stored_tick;
                committed_level   <= stored_tc;
                peak_level        <= stored_tp;
                committed_addend  <= {11'd0, cir_inc};
                peak_addend       <= {11'd0, pir_inc};
                committed_addend3 <= {11'd0, cir_inc} + {10'd0, cir_inc, 1'b0};
                peak_addend3      <= {11'd0, pir_inc} + {10'd0, pir_inc, 1'b0};
                committed_credit  <= 22'd0;
                peak_credit       <= 22'd0;
                charge            <= charge_wide[11:0];
                mul_step          <= 3'd0;
            end
            // two bits of the elapsed ticks a cycle
            B_MUL: begin
                case (elapsed[1:0])
                    2'd1: begin
                        committed_credit <= committed_credit + committed_addend;
                        peak_credit      <= peak_credit + peak_addend;
                    end
                    2'd2: begin
                        committed_credit <= committed_credit + {committed_addend[20:0], 1'b0};
                        peak_credit      <= peak_credit + {peak_addend[20:0], 1'b0};
                    end
                    2'd3: begin
                        committed_credit <= committed_credit + committed_addend3;
                        peak_credit      <= peak_credit + peak_addend3;
                    end
                    default: ;
                endcase
                elapsed           <= elapsed >> 2;
                committed_addend  <= committed_addend << 2;
                peak_addend       <= peak_addend << 2;
                committed_addend3 <= committed_addend3 << 2;
                peak_addend3      <= peak_addend3 << 2;
                mul_step          <= mul_step + 1'b1;
            end
            B_SUM: begin
                committed_level <= (buckets_full || committed_sum > {12'd0, cbs}) ? cbs : committed_sum[10:0];
                peak_level      <= (buckets_full || peak_sum > {12'd0, pbs}) ? pbs : peak_sum[10:0];
            end
            B_COLOR: begin
                if ({1'b0, peak_level} < charge)
                    color <= `COLOR_RED;
                else if ({1'b0, committed_level} < charge) begin
                    color      <= `COLOR_YELLOW;
                    peak_level <= peak_level - charge[10:0];
                end else begin
                    color           <= `COLOR_GREEN;
                    peak_level      <= peak_level - charge[10:0];
                    committed_level <= committed_level - charge[10:0];
                end
            end
            default: ;
        endcase

        if (back_state == B_DONE && done_ready) begin
            stat_id    <= `STAT_PROFILE_BASE + {2'd0, back_profile, 1'b0} + {3'd0, back_profile} + {7'd0, color};
            stat_bytes <= back_length;
        end
    end

    assign done_valid  = back_state == B_DONE;
    assign done_event  = back_event;
    assign done_color  = color;
    assign done_status = meter_error ? `ST_ERROR :
                         (color == `COLOR_RED && back_red_drop) ? `ST_DROP : `ST_OK;

endmodule
