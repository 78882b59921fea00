`include "loge_defs.vh"

module loge_stats #(
    parameter GROUPS      = 3,
    parameter GROUP_PORTS = 6
) (
    input  wire                                     clk,
    // rst_n is also sampled by the write gate
    /* verilator lint_off SYNCASYNCNET */
    input  wire                                     rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  wire [GROUPS*GROUP_PORTS-1:0]            stat_valid,
    input  wire [GROUPS*GROUP_PORTS*`STAT_ID_W-1:0] stat_id,
    input  wire [GROUPS*GROUP_PORTS*`LEN_W-1:0]     stat_bytes,

    input  wire                                     rb_valid,
    input  wire                                     rb_write,
    input  wire [13:0]                              rb_addr,
    input  wire [31:0]                              rb_wdata,
    output reg                                      rb_ack,
    output reg  [31:0]                              rb_rdata
);

    localparam LOST_W   = $clog2(GROUP_PORTS + 1);
    localparam ID_W     = `STAT_ID_W;
    localparam COUNTERS = 1 << ID_W;

    localparam [1:0] KIND_INCREMENT = 2'd0;
    localparam [1:0] KIND_READ      = 2'd1;
    localparam [1:0] KIND_CLEAR     = 2'd2;

    // per-source queues, grouped so each arbiter stays small
    wire [GROUPS-1:0]        group_valid;
    wire [GROUPS*ID_W-1:0]   group_id;
    wire [GROUPS*`LEN_W-1:0] group_bytes;
    wire [GROUPS*LOST_W-1:0] group_lost;
    reg  [GROUPS-1:0]        group_pop;

    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group
            loge_stat_queue #(.PORTS(GROUP_PORTS)) queue (
                .clk(clk),
                .rst_n(rst_n),
                .in_valid(stat_valid[g*GROUP_PORTS +: GROUP_PORTS]),
                .in_id(stat_id[g*GROUP_PORTS*ID_W +: GROUP_PORTS*ID_W]),
                .in_bytes(stat_bytes[g*GROUP_PORTS*`LEN_W +: GROUP_PORTS*`LEN_W]),
                .out_valid(group_valid[g]),
                .out_id(group_id[g*ID_W +: ID_W]),
                .out_bytes(group_bytes[g*`LEN_W +: `LEN_W]),
                .out_pop(group_pop[g]),
                .lost(group_lost[g*LOST_W +: LOST_W])
            );
        end
    endgenerate

    // register interface state
    reg            read_pending, read_wait, read_bytes;
    reg [ID_W-1:0] read_id;
    reg            clear_one_pending;
    reg [ID_W-1:0] clear_one_id;
    reg            clearing;
    reg [ID_W-1:0] clear_index;
    reg [31:0]     frames_high, bytes_high;
    reg [31:0]     lost;

    // issue: a register read or single clear first, then the groups in turn, then the clear sweep
    reg [GROUPS-1:0] above;
    wire [GROUPS-1:0] masked = group_valid & above;
    reg  [ID_W-1:0]   pick_id;
    reg  [`LEN_W-1:0] pick_bytes;
    integer i;

    always @(*) begin
        group_pop = {GROUPS{1'b0}};
        if (!read_pending && !clear_one_pending)
            for (i = GROUPS - 1; i >= 0; i = i - 1)
                if (masked != {GROUPS{1'b0}} ? masked[i] : group_valid[i])
                    group_pop = {{(GROUPS - 1){1'b0}}, 1'b1} << i;
        pick_id    = {ID_W{1'b0}};
        pick_bytes = {`LEN_W{1'b0}};
        for (i = 0; i < GROUPS; i = i + 1)
            if (group_pop[i]) begin
                pick_id    = pick_id | group_id[i*ID_W +: ID_W];
                pick_bytes = pick_bytes | group_bytes[i*`LEN_W +: `LEN_W];
            end
    end

    wire issue_read      = read_pending;
    wire issue_clear_one = clear_one_pending && !read_pending;
    wire issue_group     = |group_pop;
    wire issue_clear     = clearing && !read_pending && !clear_one_pending && !issue_group;

    // pipeline: s1 issue, s2 ram read, s3 add and write, s4 written value
    reg              s1_valid, s2_valid, s3_valid, s4_valid;
    reg [1:0]        s1_kind, s2_kind, s3_kind;
    reg [ID_W-1:0]   s1_id, s2_id, s3_id, s4_id;
    reg [`LEN_W-1:0] s1_bytes, s2_bytes, s3_bytes;
    reg [127:0]      s3_old, s4_sum, ram_rdata;

    // bytes in 127:64, frames in 63:0, zero at configuration and never reset
    (* no_rw_check *)
    reg [127:0] counters [0:COUNTERS-1];

    initial
        for (i = 0; i < COUNTERS; i = i + 1)
            counters[i] = 128'd0;

    wire [63:0]  frames_sum = s3_kind == KIND_CLEAR ? 64'd0
                            : s3_old[63:0] + {63'd0, s3_kind == KIND_INCREMENT};
    wire [63:0]  bytes_sum  = s3_kind == KIND_CLEAR ? 64'd0
                            : s3_old[127:64] + {{(64 - `LEN_W){1'b0}}, s3_kind == KIND_INCREMENT ? s3_bytes : {`LEN_W{1'b0}}};
    wire [127:0] sum        = {bytes_sum, frames_sum};

    // The pipeline has no reset, so that a reset never cuts a counter write in half. An
    // event_clk reset empties it within three cycles, and its writes stop with the gate.
    // verilator lint_off PROCASSINIT
    reg write_gate = 1'b0;
    // verilator lint_on PROCASSINIT

    always @(posedge clk)
        write_gate <= rst_n;

    always @(posedge clk) begin
        if (s3_valid && write_gate)
            counters[s3_id] <= sum;
        ram_rdata <= counters[s1_id];
    end

    always @(posedge clk) begin
        s1_valid <= issue_read || issue_clear_one || issue_group || issue_clear;
        s2_valid <= s1_valid;
        s3_valid <= s2_valid;
        s4_valid <= s3_valid;
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            above <= {GROUPS{1'b1}};
        else if (issue_group)
            above <= ~((group_pop << 1) - 1'b1);

    // the two items ahead of s2 have not reached the ram when s2 read it
    always @(posedge clk) begin
        s1_kind  <= issue_read ? KIND_READ : issue_group ? KIND_INCREMENT : KIND_CLEAR;
        s1_id    <= issue_read ? read_id : issue_clear_one ? clear_one_id : issue_group ? pick_id : clear_index;
        s1_bytes <= pick_bytes;
        s2_kind  <= s1_kind;
        s2_id    <= s1_id;
        s2_bytes <= s1_bytes;
        s3_kind  <= s2_kind;
        s3_id    <= s2_id;
        s3_bytes <= s2_bytes;
        s3_old   <= s3_valid && s3_id == s2_id ? sum
                  : s4_valid && s4_id == s2_id ? s4_sum
                  : ram_rdata;
        s4_id    <= s3_id;
        s4_sum   <= sum;
    end

    // register view
    localparam [13:0] REG_LOST      = 14'h2000;
    localparam [13:0] REG_CONTROL   = 14'h2004;
    localparam [13:0] REG_CLEAR_ONE = 14'h2008;

    wire access      = rb_valid && !rb_ack && !read_pending && !read_wait && !clear_one_pending;
    wire clear_one   = access && rb_write && rb_addr == REG_CLEAR_ONE;
    wire counter_low = !rb_addr[13] && !rb_addr[2];
    wire read_done   = s3_valid && s3_kind == KIND_READ;

    reg [LOST_W+1:0] lost_now;
    always @(*) begin
        lost_now = {(LOST_W + 2){1'b0}};
        for (i = 0; i < GROUPS; i = i + 1)
            lost_now = lost_now + {2'b00, group_lost[i*LOST_W +: LOST_W]};
    end

    wire [32:0] lost_total = {1'b0, lost} + {{(31 - LOST_W){1'b0}}, lost_now};

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            rb_ack       <= 1'b0;
            read_pending <= 1'b0;
            read_wait    <= 1'b0;
            clear_one_pending <= 1'b0;
            clearing     <= 1'b0;
            clear_index  <= {ID_W{1'b0}};
            lost         <= 32'd0;
        end else begin
            rb_ack <= 1'b0;
            if (access) begin
                if (!rb_write && counter_low)
                    read_pending <= 1'b1;
                else if (clear_one)
                    clear_one_pending <= 1'b1;
                else
                    rb_ack <= 1'b1;
            end
            if (issue_clear_one) begin
                clear_one_pending <= 1'b0;
                rb_ack            <= 1'b1;
            end
            if (issue_read) begin
                read_pending <= 1'b0;
                read_wait    <= 1'b1;
            end
            if (read_done) begin
                read_wait <= 1'b0;
                rb_ack    <= 1'b1;
            end

            if (issue_clear) begin
                clear_index <= clear_index + 1'b1;
                if (clear_index == COUNTERS - 1)
                    clearing <= 1'b0;
            end

            if (access && rb_write && rb_addr == REG_CONTROL && rb_wdata[0]) begin
                clearing    <= 1'b1;
                clear_index <= {ID_W{1'b0}};
                lost        <= 32'd0;
            end else if (lost_now != {(LOST_W + 2){1'b0}})
                lost <= lost_total[32] ? 32'hffff_ffff : lost_total[31:0];
        end

    always @(posedge clk) begin
        if (access && !rb_write && counter_low) begin
            read_id    <= rb_addr[12:4];
            read_bytes <= rb_addr[3];
        end
        if (clear_one)
            clear_one_id <= rb_wdata[ID_W-1:0];
        if (read_done) begin
            frames_high <= sum[63:32];
            bytes_high  <= sum[127:96];
            rb_rdata <= read_bytes ? sum[95:64] : sum[31:0];
        end else if (access)
            case (1'b1)
                rb_addr == REG_LOST:          rb_rdata <= lost;
                rb_addr == REG_CONTROL:       rb_rdata <= {31'd0, clearing};
                !rb_addr[13] && !rb_addr[3]:  rb_rdata <= frames_high;
                !rb_addr[13]:                 rb_rdata <= bytes_high;
                default:                      rb_rdata <= 32'd0;
            endcase
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, rb_wdata[31:ID_W]};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
