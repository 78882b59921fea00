`include "loge_defs.vh"

`ifndef LOGE_FW_IRAM
`define LOGE_FW_IRAM "build/fw/iram.hex"
`endif
`ifndef LOGE_FW_DRAM
`define LOGE_FW_DRAM "build/fw/dram.hex"
`endif

module loge_sp_tile #(
    parameter CORE = 0
) (
    input  wire        core_clk,
    input  wire        core_rst_n,

    input  wire        clk,
    input  wire        rst_n,
    input  wire        hold,
    output wire        live,
    output wire        stopped,

    input  wire        mbox_valid,
    output wire        mbox_ready,
    input  wire [31:0] mbox_data,
    output wire [5:0]  mbox_level,

    input  wire        resp_valid,
    output wire        resp_ready,
    input  wire [36:0] resp_data,
    output wire [4:0]  resp_level,

    output wire        cmd_valid,
    input  wire        cmd_ready,
    output wire [37:0] cmd_data,

    input  wire        ram_iram_write,
    input  wire        ram_dram_write,
    input  wire [10:0] ram_addr,
    input  wire [31:0] ram_wdata,
    output reg  [31:0] ram_iram_rdata,
    output reg  [31:0] ram_dram_rdata,

    output wire        halted,
    output wire [18:0] halt_info
);

    // reset handshake: kill asks the core side into reset and stays until the event
    // side has seen it there, and the event side leaves its reset only after the core side
    reg  kill;
    wire kill_core, core_up, core_run;
    reg  core_hold;

    // An event_clk reset alone also puts the core side in reset. core_side_rst_n is the
    // one asynchronous reset of the core side, released at a core_clk edge because the
    // fifo gates also take it as data, and a CORE_RESET of one core clears its core side
    // synchronously (core_run).
    wire core_side_rst_n;

    loge_reset_sync sync_core_side (.clk(core_clk), .arst_n(core_rst_n && rst_n), .rst_n(core_side_rst_n));

    loge_sync #(.RESET_VALUE(1)) sync_kill (.clk(core_clk), .rst_n(core_side_rst_n), .d(kill), .q(kill_core));

    always @(posedge core_clk or negedge core_side_rst_n)
        if (!core_side_rst_n)
            core_hold <= 1'b1;
        else
            core_hold <= kill_core;

    assign core_run = !core_hold;

    // the core side's state as seen in clk, changing only at clk edges
    wire up_seen;

    loge_reset_copy core_copy (.clk(clk), .arst_n(core_run && rst_n), .rst_n(core_up));
    loge_sync sync_up (.clk(clk), .rst_n(rst_n), .d(core_run), .q(up_seen));

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            kill <= 1'b0;
        else
            kill <= hold || (kill && up_seen);

    // run clears the event side of the fifos, its twin feeds the shell through live. The
    // fifos also stop with core_up itself, in the cycle before run falls, because the
    // core side's cleared pointers can arrive in that cycle.
    reg  run, run_twin;
    wire fifo_run = run && core_up;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            run      <= 1'b0;
            run_twin <= 1'b0;
        end else begin
            run      <= core_up && !hold && !kill;
            run_twin <= core_up && !hold && !kill;
        end

    loge_sync sync_live (.clk(clk), .rst_n(rst_n), .d(run_twin), .q(live));

    assign stopped = hold && !up_seen;

    // core
    wire [10:0] imem_addr;
    reg  [31:0] imem_rdata;
    wire        dmem_valid, dmem_write;
    reg         dmem_ready;
    wire [31:0] dmem_addr, dmem_wdata;
    wire [3:0]  dmem_wstrb;
    wire [31:0] dmem_rdata;
    wire        core_halted;
    wire [2:0]  core_cause;
    wire [31:0] core_pc;
    wire        retire_valid;
    wire [31:0] retire_pc, retire_wdata;
    wire [4:0]  retire_rd;

    loge_rv_core core (
        .clk(core_clk),
        .rst_n(core_run),
        .imem_addr(imem_addr),
        .imem_rdata(imem_rdata),
        .dmem_valid(dmem_valid),
        .dmem_ready(dmem_ready),
        .dmem_write(dmem_write),
        .dmem_addr(dmem_addr),
        .dmem_wstrb(dmem_wstrb),
        .dmem_wdata(dmem_wdata),
        .dmem_rdata(dmem_rdata),
        .halted(core_halted),
        .halt_cause(core_cause),
        .halt_pc(core_pc),
        .retire_valid(retire_valid),
        .retire_pc(retire_pc),
        .retire_rd(retire_rd),
        .retire_wdata(retire_wdata)
    );

    wire unused_retire = ^{retire_valid, retire_pc, retire_rd, retire_wdata, core_pc[31:16]};

    // instruction and data RAM, second port in event_clk for the firmware window
    reg [31:0] iram [0:2047];
    // verilator lint_off MULTIDRIVEN
    reg [31:0] dram [0:1023];
    // verilator lint_on MULTIDRIVEN

    initial begin
        $readmemh(`LOGE_FW_IRAM, iram);
        $readmemh(`LOGE_FW_DRAM, dram);
    end

    always @(posedge core_clk)
        imem_rdata <= iram[imem_addr];

    always @(posedge clk) begin
        if (ram_iram_write)
            iram[ram_addr] <= ram_wdata;
        ram_iram_rdata <= iram[ram_addr];
    end

    wire        unused_byte  = ^dmem_addr[1:0];
    wire        is_dram  = dmem_addr[31:12] == 20'h00010;
    wire        is_local = dmem_addr[31:8] == 24'h000200;
    wire        is_cmd   = dmem_addr[31:8] == 24'h000201;
    wire [5:0]  offset   = dmem_addr[7:2];
    wire [3:0]  dram_strobe = {4{dmem_valid && dmem_write && is_dram}} & dmem_wstrb;
    reg  [31:0] dram_rdata;
    integer b;

    always @(posedge core_clk) begin
        for (b = 0; b < 4; b = b + 1)
            if (dram_strobe[b])
                dram[dmem_addr[11:2]][b*8 +: 8] <= dmem_wdata[b*8 +: 8];
        dram_rdata <= dram[dmem_addr[11:2]];
    end

    always @(posedge clk) begin
        if (ram_dram_write)
            dram[ram_addr[9:0]] <= ram_wdata;
        ram_dram_rdata <= dram[ram_addr[9:0]];
    end

    // fifos across the clocks
    wire        box_valid, rsp_valid, cmd_ready_core;
    reg         box_take, rsp_take;
    wire [31:0] box_data;
    wire [36:0] rsp_data;
    wire [5:0]  box_level;
    wire [4:0]  rsp_level, cmd_level;
    wire [4:0]  unused_cmd_level;

    loge_async_fifo #(.WIDTH(32), .ADDR_WIDTH(5)) mailbox (
        .wr_clk(clk), .wr_rst_n(rst_n), .wr_run(fifo_run),
        .wr_valid(mbox_valid), .wr_ready(mbox_ready), .wr_data(mbox_data), .wr_level(mbox_level),
        .rd_clk(core_clk), .rd_rst_n(core_side_rst_n), .rd_run(core_run),
        .rd_valid(box_valid), .rd_ready(box_take), .rd_data(box_data), .rd_level(box_level)
    );

    loge_async_fifo #(.WIDTH(37), .ADDR_WIDTH(4)) responses (
        .wr_clk(clk), .wr_rst_n(rst_n), .wr_run(fifo_run),
        .wr_valid(resp_valid), .wr_ready(resp_ready), .wr_data(resp_data), .wr_level(resp_level),
        .rd_clk(core_clk), .rd_rst_n(core_side_rst_n), .rd_run(core_run),
        .rd_valid(rsp_valid), .rd_ready(rsp_take), .rd_data(rsp_data), .rd_level(rsp_level)
    );

    wire cmd_push = dmem_valid && dmem_write && is_cmd;

    loge_async_fifo #(.WIDTH(38), .ADDR_WIDTH(4), .READ_LAG(1)) commands (
        .wr_clk(core_clk), .wr_rst_n(core_side_rst_n), .wr_run(core_run),
        .wr_valid(cmd_push), .wr_ready(cmd_ready_core), .wr_data({offset, dmem_wdata}), .wr_level(cmd_level),
        .rd_clk(clk), .rd_rst_n(rst_n), .rd_run(fifo_run),
        .rd_valid(cmd_valid), .rd_ready(cmd_ready), .rd_data(cmd_data), .rd_level(unused_cmd_level)
    );

    // local registers
    localparam R_MBOX = 6'd3, R_RESP = 6'd5;

    wire local_read = dmem_valid && !dmem_write && is_local;

    always @(*) begin
        dmem_ready = 1'b1;
        box_take   = 1'b0;
        rsp_take   = 1'b0;
        if (local_read && offset == R_MBOX) begin
            dmem_ready = box_valid;
            box_take   = box_valid;
        end
        if (local_read && offset == R_RESP) begin
            dmem_ready = rsp_valid;
            rsp_take   = rsp_valid;
        end
        if (cmd_push)
            dmem_ready = cmd_ready_core;
    end

    reg [31:0] cycle;
    reg [31:0] resp_high;
    reg [31:0] io_rdata;
    reg        from_dram;

    always @(posedge core_clk)
        if (!core_run) begin
            cycle     <= 32'd0;
            resp_high <= 32'd0;
            io_rdata  <= 32'd0;
            from_dram <= 1'b0;
        end else begin
            cycle <= cycle + 1'b1;
            if (dmem_valid && dmem_ready) begin
                from_dram <= is_dram;
                io_rdata  <= 32'd0;
                if (local_read)
                    case (offset)
                        6'd0:    io_rdata <= cycle;
                        6'd1:    io_rdata <= CORE;
                        6'd2:    io_rdata <= {26'd0, box_level};
                        R_MBOX:  io_rdata <= box_data;
                        6'd4:    io_rdata <= {27'd0, rsp_level};
                        R_RESP:  io_rdata <= rsp_data[31:0];
                        6'd6:    io_rdata <= resp_high;
                        6'd7:    io_rdata <= {27'd0, 5'd16 - cmd_level};
                        default: io_rdata <= 32'd0;
                    endcase
                if (rsp_take)
                    resp_high <= {rsp_data[36], 27'd0, rsp_data[35:32]};
            end
        end

    assign dmem_rdata = from_dram ? dram_rdata : io_rdata;

    // halt state, quasi-static: the cause and address are taken a cycle after the flag
    wire        halted_sync;
    wire [18:0] info_sync;
    reg         halted_seen;

    loge_sync sync_halted (.clk(clk), .rst_n(rst_n), .d(core_halted), .q(halted_sync));
    loge_sync #(.WIDTH(19)) sync_info (.clk(clk), .rst_n(rst_n), .d({core_cause, core_pc[15:0]}), .q(info_sync));

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            halted_seen <= 1'b0;
        else
            halted_seen <= halted_sync;

    assign halted    = halted_sync;
    assign halt_info = halted_seen ? info_sync : 19'd0;

endmodule
