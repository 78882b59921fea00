`include "loge_defs.vh"

module loge_frame_path (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire [`TIME_W-1:0]     now,
    // receive FIFOs, 4 ports packed
    input  wire [3:0]             rxf_valid,
    output wire [3:0]             rxf_ready,
    input  wire [4*32-1:0]        rxf_data,
    input  wire [4*2-1:0]         rxf_bytes,
    input  wire [3:0]             rxf_sof,
    input  wire [3:0]             rxf_eof,
    input  wire [4*3-1:0]         rxf_status,
    // transmit FIFOs
    output wire [3:0]             txf_valid,
    input  wire [3:0]             txf_ready,
    output wire [4*32-1:0]        txf_data,
    output wire [4*2-1:0]         txf_bytes,
    output wire [3:0]             txf_sof,
    output wire [3:0]             txf_eof,
    output wire [4*3-1:0]         txf_status,
    input  wire [4*16-1:0]        tx_fifo_bytes,
    // rx_up: the receive domain is out of reset, link_up: the port takes egress frames
    input  wire [3:0]             rx_up,
    input  wire [3:0]             link_up,
    // scheduler
    output wire [3:0]             adm_valid,
    input  wire [3:0]             adm_ready,
    output wire [4*`BASE_W-1:0]   adm_base,
    input  wire                   adm_accept,
    input  wire                   hdr_release_valid,
    input  wire [1:0]             hdr_release_port,
    input  wire [`HDR_SLOT_W-1:0] hdr_release_slot,
    input  wire                   free_valid,
    output wire                   free_ready,
    input  wire [`CELL_W-1:0]     free_head,
    input  wire [3:0]             eg_valid,
    output wire [3:0]             eg_ready,
    input  wire [`EVENT_W-1:0]    eg_event,
    input  wire [`BASE_W-1:0]     eg_base,
    input  wire [`EDIT_W-1:0]     eg_edit,
    output wire [3:0]             eg_done_valid,
    output wire [4*`EVENT_W-1:0]  eg_done_event,
    output wire [4*16-1:0]        tx_backlog,
    // header windows, one read port per parser (parser w reads port w), 1 cycle latency
    input  wire [3:0]             hw_rd_en,
    input  wire [4*(`HDR_SLOT_W+3)-1:0] hw_rd_addr,
    output wire [4*64-1:0]        hw_rd_data,
    // slow-path buffer window
    input  wire                   sp_alloc_valid,
    output wire                   sp_alloc_ready,
    output reg                    sp_alloc_rvalid,
    output reg  [`CELL_W-1:0]     sp_alloc_cell,
    input  wire                   sp_link_valid,
    input  wire [`CELL_W-1:0]     sp_link_cell,
    input  wire [`CELL_W-1:0]     sp_link_next,
    input  wire                   sp_free_valid,
    output wire                   sp_free_ready,
    input  wire [`CELL_W-1:0]     sp_free_cell,
    input  wire                   sp_buf_valid,
    output wire                   sp_buf_ready,
    input  wire                   sp_buf_write,
    input  wire [`BUF_ADDR_W-1:0] sp_buf_addr,
    input  wire [`BUF_DATA_W-1:0] sp_buf_wdata,
    output wire                   sp_buf_rvalid,
    output wire [`BUF_DATA_W-1:0] sp_buf_rdata,
    output wire                   sp_buf_rerror,
    // register block RB_BUFFER
    input  wire                   rb_valid,
    input  wire                   rb_write,
    input  wire [`REG_ADDR_W-1:0] rb_addr,
    input  wire [31:0]            rb_wdata,
    output reg                    rb_ack,
    output reg  [31:0]            rb_rdata,
    // statistics, 8 ports (rx and tx per port)
    output wire [7:0]             stat_valid,
    output wire [8*`STAT_ID_W-1:0] stat_id,
    output wire [8*`LEN_W-1:0]    stat_bytes,
    // error events
    output reg                    word_uncorrectable,
    output wire                   link_fault
);

    reg running;
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            running <= 1'b0;
        else
            running <= 1'b1;

    // packet buffer, writers 0-3 receive ports and 4 slow path, readers 0-3 egress editors and 4 slow path
    wire [4:0]       write_request, write_grant, write_busy;
    wire [5*13-1:0]  write_address;
    wire [5*128-1:0] write_data;
    wire [4:0]       read_request, read_grant;
    wire [5*13-1:0]  read_address;
    wire             response_valid, response_corrected, response_uncorrectable;
    wire [2:0]       response_source;
    wire [12:0]      response_address;
    wire [127:0]     response_data;
    reg              inject_armed;
    reg  [143:0]     inject_mask;
    wire             inject_taken;

    loge_packet_buffer buffer (
        .clk(clk), .rst_n(rst_n),
        .write_request(write_request), .write_address(write_address), .write_data(write_data),
        .write_grant(write_grant), .write_busy(write_busy),
        .read_request(read_request), .read_address(read_address), .read_grant(read_grant),
        .response_valid(response_valid), .response_source(response_source),
        .response_address(response_address), .response_data(response_data),
        .response_corrected(response_corrected), .response_uncorrectable(response_uncorrectable),
        .inject_armed(inject_armed), .inject_mask(inject_mask), .inject_taken(inject_taken)
    );

    // cells
    wire [4:0]      alloc_request, alloc_grant;
    wire [3:0]      alloc_deny;
    wire [10:0]     alloc_cell;
    wire [3:0]      link_write_request, link_write_grant;
    wire [4*11-1:0] link_write_cell;
    wire [4*15-1:0] link_write_entry;
    wire [4:0]      link_read_request, link_read_grant, link_read_valid;
    wire [5*11-1:0] link_read_cell;
    wire [14:0]     link_read_entry;
    wire            link_read_uncorrectable;
    wire [8:0]      chain_request, chain_grant;
    wire [9*11-1:0] chain_head;
    wire [4:0]      single_request, single_grant;
    wire [5*11-1:0] single_cell;
    wire [3:0]      editor_single_request;
    wire [4*11-1:0] editor_single_cell;
    wire [10:0]     free_cells;
    wire [5*9-1:0]  owner_cells;
    wire            free_error;
    reg             link_inject, free_inject;
    reg  [20:0]     link_inject_mask;
    reg  [15:0]     free_inject_mask;
    wire            link_inject_taken, free_inject_taken;
    wire [1:0]      entry_corrected, entry_uncorrectable;
    wire            free_stopped;

    loge_cell_manager #(
        .CELLS(`CELLS), .PORT_SHARE(`PORT_CELL_SHARE), .SLOW_KEEP(`SLOW_CELL_KEEP)
    ) cells (
        .clk(clk), .rst_n(rst_n), .running(running),
        .alloc_request(alloc_request), .alloc_grant(alloc_grant), .alloc_deny(alloc_deny),
        .alloc_cell(alloc_cell),
        .link_write_request(link_write_request), .link_write_cell(link_write_cell),
        .link_write_entry(link_write_entry), .link_write_grant(link_write_grant),
        .link_read_request(link_read_request), .link_read_cell(link_read_cell),
        .link_read_grant(link_read_grant), .link_read_valid(link_read_valid),
        .link_read_entry(link_read_entry), .link_read_uncorrectable(link_read_uncorrectable),
        .sp_link_valid(sp_link_valid), .sp_link_cell(sp_link_cell), .sp_link_next(sp_link_next),
        .chain_request(chain_request), .chain_head(chain_head), .chain_grant(chain_grant),
        .single_request(single_request), .single_cell(single_cell), .single_grant(single_grant),
        .link_inject(link_inject), .link_inject_mask(link_inject_mask), .link_inject_taken(link_inject_taken),
        .free_inject(free_inject), .free_inject_mask(free_inject_mask), .free_inject_taken(free_inject_taken),
        .free_cells(free_cells), .owner_cells(owner_cells), .free_error(free_error),
        .entry_corrected(entry_corrected), .entry_uncorrectable(entry_uncorrectable),
        .free_stopped(free_stopped), .link_fault(link_fault)
    );

    assign chain_request[0] = running && free_valid;
    assign chain_head[10:0] = free_head;
    assign free_ready       = chain_grant[0];

    // slow-path window, every request through a slice beside its arbiter
    wire         alloc_waiting, free_waiting, access_valid;
    wire [10:0]  free_cell;
    wire [141:0] access_entry;
    wire         access_write = access_entry[141];
    wire [12:0]  access_address = access_entry[140:128];
    wire         free_taken;
    wire [2:0]   unused_stale;
    wire [154:0] unused_spare;

    // the cell comes back a cycle after the grant
    loge_slice #(.WIDTH(1)) alloc_slice (
        .clk(clk), .rst_n(rst_n), .accept(running),
        .in_valid(sp_alloc_valid), .in_ready(sp_alloc_ready), .in_data(1'b0),
        .out_valid(alloc_waiting), .out_ready(alloc_grant[4]), .out_data(unused_spare[154]),
        .out_stale(unused_stale[0]), .spare_data(unused_spare[153]), .stale_out(1'b0), .stale_spare(1'b0)
    );

    assign alloc_request[4] = running && alloc_waiting;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            sp_alloc_rvalid <= 1'b0;
        else
            sp_alloc_rvalid <= alloc_grant[4];

    always @(posedge clk)
        sp_alloc_cell <= alloc_cell;

    // cells freed by the slow path have their own single-cell requester. A freed cell
    // waits while a window access is in its slice, so a write that a core handed over as
    // it went into reset lands before that core's cells are reused.
    loge_slice #(.WIDTH(11)) free_slice (
        .clk(clk), .rst_n(rst_n), .accept(running),
        .in_valid(sp_free_valid), .in_ready(sp_free_ready), .in_data(sp_free_cell),
        .out_valid(free_waiting), .out_ready(free_taken), .out_data(free_cell),
        .out_stale(unused_stale[1]), .spare_data(unused_spare[152:142]), .stale_out(1'b0), .stale_spare(1'b0)
    );

    assign single_request = {running && free_waiting && !access_valid, editor_single_request};
    assign single_cell    = {free_cell, editor_single_cell};
    assign free_taken     = single_grant[4];

    // a read waits for the window's own earlier write to reach the RAM
    loge_slice #(.WIDTH(142)) access_slice (
        .clk(clk), .rst_n(rst_n), .accept(running),
        .in_valid(sp_buf_valid), .in_ready(sp_buf_ready), .in_data({sp_buf_write, sp_buf_addr, sp_buf_wdata}),
        .out_valid(access_valid), .out_ready(write_grant[4] || read_grant[4]), .out_data(access_entry),
        .out_stale(unused_stale[2]), .spare_data(unused_spare[141:0]), .stale_out(1'b0), .stale_spare(1'b0)
    );

    assign write_request[4]          = running && access_valid && access_write;
    assign write_address[4*13 +: 13] = access_address;
    assign write_data[4*128 +: 128]  = access_entry[127:0];
    assign read_request[4]           = running && access_valid && !access_write && !write_busy[4];
    assign read_address[4*13 +: 13]  = access_address;
    assign sp_buf_rvalid            = response_valid && response_source == 3'd4;
    assign sp_buf_rdata             = response_data;
    assign sp_buf_rerror            = response_uncorrectable;

    // ports
    wire [4*2-1:0]    window_write;
    wire [4*7-1:0]    window_address;
    wire [4*32-1:0]   window_data;
    wire [4*16-1:0]   slots_busy;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : port
            loge_rx_aggregator #(.PORT(p)) receive (
                .clk(clk), .rst_n(rst_n), .running(running), .now(now), .link_up(rx_up[p]),
                .rxf_valid(rxf_valid[p]), .rxf_ready(rxf_ready[p]), .rxf_data(rxf_data[p*32 +: 32]),
                .rxf_bytes(rxf_bytes[p*2 +: 2]), .rxf_sof(rxf_sof[p]), .rxf_eof(rxf_eof[p]),
                .rxf_status(rxf_status[p*3 +: 3]),
                .adm_valid(adm_valid[p]), .adm_ready(adm_ready[p]), .adm_base(adm_base[p*`BASE_W +: `BASE_W]),
                .hdr_release(hdr_release_valid && hdr_release_port == p), .hdr_release_slot(hdr_release_slot),
                .window_write(window_write[p*2 +: 2]), .window_address(window_address[p*7 +: 7]),
                .window_data(window_data[p*32 +: 32]),
                .alloc_request(alloc_request[p]), .alloc_grant(alloc_grant[p]), .alloc_deny(alloc_deny[p]),
                .alloc_cell(alloc_cell),
                .link_request(link_write_request[p]), .link_cell(link_write_cell[p*11 +: 11]),
                .link_entry(link_write_entry[p*15 +: 15]), .link_grant(link_write_grant[p]),
                .write_request(write_request[p]), .write_address(write_address[p*13 +: 13]),
                .write_data(write_data[p*128 +: 128]), .write_grant(write_grant[p]),
                .free_request(chain_request[1+p]), .free_head(chain_head[(1+p)*11 +: 11]),
                .free_grant(chain_grant[1+p]),
                .stat_valid(stat_valid[p]), .stat_id(stat_id[p*`STAT_ID_W +: `STAT_ID_W]),
                .stat_bytes(stat_bytes[p*`LEN_W +: `LEN_W]),
                .slots_busy(slots_busy[p*16 +: 16])
            );

            // header window, 16 slots of eight 64-bit words in two DP16KD
            wire [8:0] window_read_address = {2'b00, hw_rd_addr[p*7 +: 7]};
            wire [8:0] window_write_index  = {2'b00, window_address[p*7 +: 7]};

            loge_frame_ram #(.WIDTH(32), .DEPTH(512), .ADDR_W(9)) window_low (
                .clk(clk),
                .write_enable(window_write[p*2]), .write_address(window_write_index),
                .write_data(window_data[p*32 +: 32]),
                .read_enable(hw_rd_en[p]), .read_address(window_read_address),
                .read_data(hw_rd_data[p*64 +: 32])
            );
            loge_frame_ram #(.WIDTH(32), .DEPTH(512), .ADDR_W(9)) window_high (
                .clk(clk),
                .write_enable(window_write[p*2+1]), .write_address(window_write_index),
                .write_data(window_data[p*32 +: 32]),
                .read_enable(hw_rd_en[p]), .read_address(window_read_address),
                .read_data(hw_rd_data[p*64+32 +: 32])
            );

            loge_tx_editor #(.PORT(p)) transmit (
                .clk(clk), .rst_n(rst_n), .running(running), .link_up(link_up[p]),
                .eg_valid(eg_valid[p]), .eg_ready(eg_ready[p]), .eg_event(eg_event),
                .eg_length(eg_base[`BASE_LEN]), .eg_head(eg_base[`BASE_HEAD]),
                .eg_edit(eg_edit[48:0]),
                .eg_done_valid(eg_done_valid[p]), .eg_done_event(eg_done_event[p*`EVENT_W +: `EVENT_W]),
                .txf_valid(txf_valid[p]), .txf_ready(txf_ready[p]), .txf_data(txf_data[p*32 +: 32]),
                .txf_bytes(txf_bytes[p*2 +: 2]), .txf_sof(txf_sof[p]), .txf_eof(txf_eof[p]),
                .txf_status(txf_status[p*3 +: 3]), .tx_fifo_bytes(tx_fifo_bytes[p*16 +: 16]),
                .tx_backlog(tx_backlog[p*16 +: 16]),
                .read_request(read_request[p]), .read_address(read_address[p*13 +: 13]),
                .read_grant(read_grant[p]),
                .response_valid(response_valid && response_source == p), .response_data(response_data),
                .response_corrected(response_corrected), .response_uncorrectable(response_uncorrectable),
                .link_request(link_read_request[p]), .link_cell(link_read_cell[p*11 +: 11]),
                .link_grant(link_read_grant[p]), .link_valid(link_read_valid[p]),
                .link_next(link_read_entry[10:0]), .link_uncorrectable(link_read_uncorrectable),
                .single_request(editor_single_request[p]), .single_cell(editor_single_cell[p*11 +: 11]),
                .single_grant(single_grant[p]),
                .chain_request(chain_request[5+p]), .chain_head(chain_head[(5+p)*11 +: 11]),
                .chain_grant(chain_grant[5+p]),
                .stat_valid(stat_valid[4+p]), .stat_id(stat_id[(4+p)*`STAT_ID_W +: `STAT_ID_W]),
                .stat_bytes(stat_bytes[(4+p)*`LEN_W +: `LEN_W])
            );
        end
    endgenerate

    // register block
    localparam [11:0] FREE_CELLS        = 12'h000,
                      SLOW_CELLS        = 12'h004,
                      PORT0_CELLS       = 12'h008,
                      PORT1_CELLS       = 12'h00c,
                      PORT2_CELLS       = 12'h010,
                      PORT3_CELLS       = 12'h014,
                      SLOTS_LOW         = 12'h018,
                      SLOTS_HIGH        = 12'h01c,
                      STATUS            = 12'h020,
                      ECC_INJECT        = 12'h030,
                      ECC_MASK0         = 12'h034,
                      ECC_MASK1         = 12'h038,
                      ECC_MASK2         = 12'h03c,
                      ECC_MASK3         = 12'h040,
                      ECC_MASK4         = 12'h044,
                      LINK_MASK         = 12'h048,
                      FREE_MASK         = 12'h04c,
                      ECC_CORRECTED     = 12'h050,
                      ECC_UNCORRECTABLE = 12'h054,
                      ECC_LAST          = 12'h058,
                      LINK_CORRECTED    = 12'h05c,
                      LINK_SELECT       = 12'h060,
                      LINK_DATA         = 12'h064,
                      LINK_UNCORRECTABLE = 12'h068,
                      FREE_STOPPED      = 12'h06c;

    wire [11:0] register = {rb_addr[11:2], 2'b00};

    reg        status_free_error;
    reg [31:0] corrected_count, uncorrectable_count, link_corrected_count;
    reg [31:0] link_uncorrectable_count, free_stopped_count;
    reg [12:0] last_error_address;
    reg        last_error_uncorrectable;
    reg [10:0] link_select;
    reg        link_read_pending, link_read_waiting;

    wire rb_start      = running && rb_valid && !rb_ack && !link_read_pending && !link_read_waiting;
    wire rb_link_read  = rb_start && !rb_write && register == LINK_DATA;

    assign link_read_request[4]    = link_read_pending;
    assign link_read_cell[4*11 +: 11] = link_select;

    reg [31:0] read_value;
    always @* begin
        case (register)
            FREE_CELLS:        read_value = {21'd0, free_cells};
            SLOW_CELLS:        read_value = {23'd0, owner_cells[4*9 +: 9]};
            PORT0_CELLS:       read_value = {23'd0, owner_cells[0*9 +: 9]};
            PORT1_CELLS:       read_value = {23'd0, owner_cells[1*9 +: 9]};
            PORT2_CELLS:       read_value = {23'd0, owner_cells[2*9 +: 9]};
            PORT3_CELLS:       read_value = {23'd0, owner_cells[3*9 +: 9]};
            SLOTS_LOW:         read_value = slots_busy[31:0];
            SLOTS_HIGH:        read_value = slots_busy[63:32];
            STATUS:            read_value = {30'd0, link_fault, status_free_error};
            ECC_INJECT:        read_value = {29'd0, free_inject, link_inject, inject_armed};
            ECC_MASK0:         read_value = inject_mask[31:0];
            ECC_MASK1:         read_value = inject_mask[63:32];
            ECC_MASK2:         read_value = inject_mask[95:64];
            ECC_MASK3:         read_value = inject_mask[127:96];
            ECC_MASK4:         read_value = {16'd0, inject_mask[143:128]};
            LINK_MASK:         read_value = {11'd0, link_inject_mask};
            FREE_MASK:         read_value = {16'd0, free_inject_mask};
            ECC_CORRECTED:     read_value = corrected_count;
            ECC_UNCORRECTABLE: read_value = uncorrectable_count;
            ECC_LAST:          read_value = {15'd0, last_error_uncorrectable, 3'd0, last_error_address};
            LINK_CORRECTED:    read_value = link_corrected_count;
            LINK_SELECT:       read_value = {21'd0, link_select};
            LINK_UNCORRECTABLE: read_value = link_uncorrectable_count;
            FREE_STOPPED:      read_value = free_stopped_count;
            default:           read_value = 32'd0;
        endcase
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            rb_ack                   <= 1'b0;
            rb_rdata                 <= 32'd0;
            link_read_pending        <= 1'b0;
            link_read_waiting        <= 1'b0;
            inject_armed             <= 1'b0;
            inject_mask              <= 144'd0;
            link_inject              <= 1'b0;
            free_inject              <= 1'b0;
            link_inject_mask         <= 21'd0;
            free_inject_mask         <= 16'd0;
            link_corrected_count     <= 32'd0;
            link_uncorrectable_count <= 32'd0;
            free_stopped_count       <= 32'd0;
            word_uncorrectable       <= 1'b0;
            link_select              <= 11'd0;
            status_free_error        <= 1'b0;
            corrected_count          <= 32'd0;
            uncorrectable_count      <= 32'd0;
            last_error_address       <= 13'd0;
            last_error_uncorrectable <= 1'b0;
        end else begin
            rb_ack <= 1'b0;

            if (rb_start && !rb_link_read) begin
                rb_ack   <= 1'b1;
                rb_rdata <= rb_write ? 32'd0 : read_value;
            end
            if (rb_link_read)
                link_read_pending <= 1'b1;
            if (link_read_grant[4]) begin
                link_read_pending <= 1'b0;
                link_read_waiting <= 1'b1;
            end
            if (link_read_valid[4]) begin
                link_read_waiting <= 1'b0;
                rb_ack   <= 1'b1;
                rb_rdata <= {16'd0, link_read_uncorrectable, link_read_entry};
            end

            if (rb_start && rb_write)
                case (register)
                    STATUS:      status_free_error <= status_free_error && !rb_wdata[0];
                    ECC_INJECT: begin
                        inject_armed <= rb_wdata[0];
                        link_inject  <= rb_wdata[1];
                        free_inject  <= rb_wdata[2];
                    end
                    ECC_MASK0:   inject_mask[31:0]    <= rb_wdata;
                    ECC_MASK1:   inject_mask[63:32]   <= rb_wdata;
                    ECC_MASK2:   inject_mask[95:64]   <= rb_wdata;
                    ECC_MASK3:   inject_mask[127:96]  <= rb_wdata;
                    ECC_MASK4:   inject_mask[143:128] <= rb_wdata[15:0];
                    LINK_MASK:   link_inject_mask <= rb_wdata[20:0];
                    FREE_MASK:   free_inject_mask <= rb_wdata[15:0];
                    LINK_SELECT: link_select <= rb_wdata[10:0];
                    default: ;
                endcase
            if (inject_taken)
                inject_armed <= 1'b0;
            if (link_inject_taken)
                link_inject <= 1'b0;
            if (free_inject_taken)
                free_inject <= 1'b0;
            link_corrected_count     <= link_corrected_count + {30'd0, entry_corrected};
            link_uncorrectable_count <= link_uncorrectable_count + {30'd0, entry_uncorrectable};
            free_stopped_count       <= free_stopped_count + {31'd0, free_stopped};
            word_uncorrectable   <= response_uncorrectable;
            if (free_error)
                status_free_error <= 1'b1;

            if (response_corrected)
                corrected_count <= corrected_count + 1'b1;
            if (response_uncorrectable)
                uncorrectable_count <= uncorrectable_count + 1'b1;
            if (response_corrected || response_uncorrectable) begin
                last_error_address       <= response_address;
                last_error_uncorrectable <= response_uncorrectable;
            end
        end

    // the scheduler frees cells and slot of a refused frame itself, so the outcome is not needed here
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, adm_accept, eg_base[`BASE_ORIGIN], eg_base[`BASE_ARRIVAL], eg_base[`BASE_SLOT],
                    eg_base[`BASE_PORT], eg_edit[`EDIT_EGRESS], eg_edit[`EDIT_VLAN_COUNT], rb_addr[17:12],
                    rb_addr[1:0], write_busy[3:0], link_read_entry[14:11]};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
