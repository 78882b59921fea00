`include "loge_defs.vh"

module loge_engine_regs (
    input  wire                       clk,
    input  wire                       rst_n,
    input  wire                       rb_valid,
    input  wire                       rb_write,
    input  wire [`REG_ADDR_W-1:0]     rb_addr,
    input  wire [31:0]                rb_wdata,
    output reg                        rb_ack,
    output reg  [31:0]                rb_rdata,
    // RB_PARSE
    output reg  [47:0]                gateway_mac,
    output reg  [15:0]                management_type,
    output wire [4*`ACTION_W-1:0]     default_action,
    // RB_FLOW
    output reg                        flow_req_valid,
    input  wire                       flow_req_ready,
    output reg                        flow_req_write,
    output reg  [`SRAM_ADDR_W-1:0]    flow_req_addr,
    output wire [`SRAM_DATA_W-1:0]    flow_req_wdata,
    input  wire                       flow_rsp_valid,
    input  wire [`SRAM_DATA_W-1:0]    flow_rsp_data,
    input  wire                       flow_rsp_error,
    output reg  [4:0]                 tick_shift,
    output reg  [2:0]                 age_limit,
    output reg                        sweep_enable,
    input  wire                       sram_up,
    input  wire                       sweep_visited,
    input  wire                       sweep_removed,
    input  wire                       learn_word0_done,
    input  wire                       learn_error,
    // RB_POLICE, profile table
    output wire                       profile_req,
    output wire [5:0]                 profile_addr,
    input  wire                       profile_grant,
    input  wire                       profile_valid,
    input  wire [47:0]                profile_data,
    output reg                        profile_write,
    output reg  [5:0]                 profile_write_addr,
    output reg  [47:0]                profile_write_data,
    // RB_ACTION, action table
    output wire                       action_req,
    output wire [`ACTION_W-1:0]       action_index,
    input  wire                       action_grant,
    input  wire                       action_valid,
    input  wire [`ACT_W-1:0]          action_data,
    output reg                        action_write,
    output reg  [`ACTION_W-1:0]       action_write_index,
    output reg  [`ACT_W-1:0]          action_write_data
);

    localparam R_IDLE    = 2'd0;
    localparam R_PROFILE = 2'd1;
    localparam R_ACTION  = 2'd2;
    localparam R_GAP     = 2'd3;

    reg [1:0]  state;
    reg        asked;
    reg [11:0] default_port [0:3];
    reg [35:0] table_wdata, table_rdata;
    reg        table_busy, table_error;
    reg [16:0] sweep_position;
    reg [31:0] sweep_removed_count, sweep_periods, learn_writes, learn_errors;
    reg [10:0] stage_cir, stage_pir;
    reg [21:0] stage_burst;
    reg [3:0]  action_high_staged, action_high_read;

    wire [5:0]  block     = rb_addr[17:12];
    wire [11:0] offset    = rb_addr[11:0];
    wire        in_parse  = {12'd0, block} == (`RB_PARSE  >> 12);
    wire        in_flow   = {12'd0, block} == (`RB_FLOW   >> 12);
    wire        in_police = {12'd0, block} == (`RB_POLICE >> 12);
    wire        in_action = rb_addr[17:15] == 3'b001;
    wire        start     = (state == R_IDLE) && rb_valid;

    // profile p field f at 0x100 + 16 * p + 4 * f, profile 0 reads zero and ignores writes
    wire        in_profiles  = (offset >= 12'h100) && (offset < 12'h500);
    wire [7:0]  profile_row  = offset[11:4] - 8'h10;
    wire [5:0]  profile_id   = profile_row[5:0];
    wire        profile_zero = profile_id == 6'd0;
    wire        unused_row   = &{1'b0, profile_row[7:6]};

    assign default_action = {default_port[3], default_port[2], default_port[1], default_port[0]};
    assign flow_req_wdata = table_wdata;

    assign profile_req  = (state == R_PROFILE) && !asked;
    assign profile_addr = profile_id;
    assign action_req   = (state == R_ACTION) && !asked;
    assign action_index = rb_addr[14:3];

    // direct register reads
    reg [31:0] direct_data;
    always @(*) begin
        direct_data = 32'd0;
        if (in_parse)
            case (offset)
                12'h000: direct_data = {20'd0, default_port[0]};
                12'h004: direct_data = {20'd0, default_port[1]};
                12'h008: direct_data = {20'd0, default_port[2]};
                12'h00C: direct_data = {20'd0, default_port[3]};
                12'h010: direct_data = gateway_mac[31:0];
                12'h014: direct_data = {16'd0, gateway_mac[47:32]};
                12'h018: direct_data = {16'd0, management_type};
                default: ;
            endcase
        else if (in_flow)
            case (offset)
                12'h000: direct_data = {13'd0, flow_req_addr};
                12'h004: direct_data = table_wdata[31:0];
                12'h008: direct_data = {28'd0, table_wdata[35:32]};
                12'h00C: direct_data = {table_busy, table_error, 30'd0};
                12'h010: direct_data = table_rdata[31:0];
                12'h014: direct_data = {28'd0, table_rdata[35:32]};
                12'h020: direct_data = {31'd0, sweep_enable};
                12'h024: direct_data = {27'd0, tick_shift};
                12'h028: direct_data = {29'd0, age_limit};
                12'h02C: direct_data = {15'd0, sweep_position};
                12'h030: direct_data = sweep_removed_count;
                12'h034: direct_data = sweep_periods;
                12'h038: direct_data = learn_writes;
                12'h03C: direct_data = learn_errors;
                default: ;
            endcase
        else if (in_action && rb_addr[2])
            direct_data = {28'd0, action_high_read};
    end

    wire [4:0] tick_written = (rb_wdata[4:0] < 5'd12) ? 5'd12 :
                              (rb_wdata[4:0] > 5'd16) ? 5'd16 : rb_wdata[4:0];

    // Table writes come from flip-flops without a reset, because the tables are kept
    // through every reset and a reset must not cut a write in half.
    wire profile_commit = start && in_police && in_profiles && rb_write && !profile_zero && offset[3:2] == 2'd3;
    wire action_commit  = start && !(in_police && in_profiles) && in_action && rb_write && !rb_addr[2];

    always @(posedge clk) begin
        profile_write <= profile_commit;
        action_write  <= action_commit;
        if (profile_commit) begin
            profile_write_addr <= profile_id;
            profile_write_data <= {rb_wdata[3:0], stage_cir, stage_burst[10:0], stage_pir, stage_burst[21:11]};
        end
        if (action_commit) begin
            action_write_index <= rb_addr[14:3];
            action_write_data  <= {action_high_staged, rb_wdata};
        end
    end

    // sweep and learn counters; the sweep position follows the visits made in sram_clk
    // and returns to entry 0 with an SRAM reset, as the sweep does
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            sweep_position      <= 17'd0;
            sweep_removed_count <= 32'd0;
            sweep_periods       <= 32'd0;
            learn_writes        <= 32'd0;
            learn_errors        <= 32'd0;
        end else begin
            if (!sram_up)
                sweep_position <= 17'd0;
            else if (sweep_visited) begin
                sweep_position <= sweep_position + 1'b1;
                if (sweep_position == 17'h1FFFF)
                    sweep_periods <= sweep_periods + 1'b1;
            end
            if (sweep_removed)
                sweep_removed_count <= sweep_removed_count + 1'b1;
            if (learn_word0_done)
                learn_writes <= learn_writes + 1'b1;
            if (learn_error)
                learn_errors <= learn_errors + 1'b1;
        end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state              <= R_IDLE;
            asked              <= 1'b0;
            rb_ack             <= 1'b0;
            rb_rdata           <= 32'd0;
            gateway_mac        <= 48'd0;
            management_type    <= 16'h88B5;
            default_port[0]    <= 12'd0;
            default_port[1]    <= 12'd0;
            default_port[2]    <= 12'd0;
            default_port[3]    <= 12'd0;
            flow_req_valid     <= 1'b0;
            flow_req_write     <= 1'b0;
            flow_req_addr      <= 19'd0;
            table_wdata        <= 36'd0;
            table_rdata        <= 36'd0;
            table_busy         <= 1'b0;
            table_error        <= 1'b0;
            tick_shift         <= 5'd14;
            age_limit          <= 3'd6;
            sweep_enable       <= 1'b1;
            stage_cir          <= 11'd0;
            stage_pir          <= 11'd0;
            stage_burst        <= 22'd0;
            action_high_staged <= 4'd0;
            action_high_read   <= 4'd0;
        end else begin
            rb_ack <= 1'b0;

            // indirect flow-table access through requester 7
            if (flow_req_valid && flow_req_ready)
                flow_req_valid <= 1'b0;
            if (flow_rsp_valid) begin
                table_busy  <= 1'b0;
                table_error <= flow_rsp_error;
                if (!flow_req_write)
                    table_rdata <= flow_rsp_data;
            end

            case (state)
                R_IDLE:
                    if (start) begin
                        state    <= R_GAP;
                        rb_ack   <= 1'b1;
                        rb_rdata <= direct_data;
                        asked    <= 1'b0;
                        if (in_police && in_profiles) begin
                            if (!rb_write) begin
                                state  <= R_PROFILE;
                                rb_ack <= 1'b0;
                            end else if (!profile_zero)
                                case (offset[3:2])
                                    2'd0: stage_cir   <= rb_wdata[10:0];
                                    2'd1: stage_pir   <= rb_wdata[10:0];
                                    2'd2: stage_burst <= {rb_wdata[26:16], rb_wdata[10:0]};
                                    default: ;
                                endcase
                        end else if (in_action) begin
                            if (rb_write && rb_addr[2])
                                action_high_staged <= rb_wdata[3:0];
                            else if (!rb_write && !rb_addr[2]) begin
                                state  <= R_ACTION;
                                rb_ack <= 1'b0;
                            end
                        end else if (rb_write && in_parse)
                            case (offset)
                                12'h000: default_port[0]        <= rb_wdata[11:0];
                                12'h004: default_port[1]        <= rb_wdata[11:0];
                                12'h008: default_port[2]        <= rb_wdata[11:0];
                                12'h00C: default_port[3]        <= rb_wdata[11:0];
                                12'h010: gateway_mac[31:0]      <= rb_wdata;
                                12'h014: gateway_mac[47:32]     <= rb_wdata[15:0];
                                12'h018: management_type        <= rb_wdata[15:0];
                                default: ;
                            endcase
                        else if (rb_write && in_flow)
                            case (offset)
                                12'h000: flow_req_addr      <= rb_wdata[18:0];
                                12'h004: table_wdata[31:0]  <= rb_wdata;
                                12'h008: table_wdata[35:32] <= rb_wdata[3:0];
                                12'h00C:
                                    if (!table_busy && rb_wdata[31:1] == 31'd0) begin
                                        flow_req_valid <= 1'b1;
                                        flow_req_write <= rb_wdata[0];
                                        table_busy     <= 1'b1;
                                        table_error    <= 1'b0;
                                    end
                                12'h020: sweep_enable <= rb_wdata[0];
                                12'h024: tick_shift   <= tick_written;
                                12'h028: age_limit    <= (rb_wdata[2:0] == 3'd0) ? 3'd1 : rb_wdata[2:0];
                                default: ;
                            endcase
                    end
                R_PROFILE: begin
                    if (profile_zero)
                        asked <= 1'b1;
                    if (profile_grant)
                        asked <= 1'b1;
                    if (profile_valid || profile_zero) begin
                        state  <= R_GAP;
                        rb_ack <= 1'b1;
                        case (offset[3:2])
                            2'd0:    rb_rdata <= profile_zero ? 32'd0 : {21'd0, profile_data[43:33]};
                            2'd1:    rb_rdata <= profile_zero ? 32'd0 : {21'd0, profile_data[21:11]};
                            2'd2:    rb_rdata <= profile_zero ? 32'd0 : {5'd0, profile_data[10:0], 5'd0, profile_data[32:22]};
                            default: rb_rdata <= profile_zero ? 32'd0 : {28'd0, profile_data[47:44]};
                        endcase
                    end
                end
                // a low read returns bits 31:0 and keeps 35:32 for the next high read
                R_ACTION: begin
                    if (action_grant)
                        asked <= 1'b1;
                    if (action_valid) begin
                        state            <= R_GAP;
                        rb_ack           <= 1'b1;
                        rb_rdata         <= action_data[31:0];
                        action_high_read <= action_data[35:32];
                    end
                end
                // rb_valid is still high in the cycle after the acknowledge
                default:
                    state <= R_IDLE;
            endcase
        end

endmodule
