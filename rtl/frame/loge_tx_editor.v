`include "loge_defs.vh"

module loge_tx_editor #(
    parameter [1:0] PORT = 2'd0
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   running,
    input  wire                   link_up,
    // hand-off from the scheduler
    input  wire                   eg_valid,
    output wire                   eg_ready,
    input  wire [`EVENT_W-1:0]    eg_event,
    input  wire [`LEN_W-1:0]      eg_length,
    input  wire [`CELL_W-1:0]     eg_head,
    input  wire [48:0]            eg_edit,        // edit record up to EDIT_L3_OFFSET
    output reg                    eg_done_valid,
    output reg  [`EVENT_W-1:0]    eg_done_event,
    // transmit FIFO
    output reg                    txf_valid,
    input  wire                   txf_ready,
    output reg  [31:0]            txf_data,
    output reg  [1:0]             txf_bytes,
    output reg                    txf_sof,
    output reg                    txf_eof,
    output reg  [2:0]             txf_status,
    input  wire [15:0]            tx_fifo_bytes,
    output reg  [15:0]            tx_backlog,
    // packet buffer reads
    output wire                   read_request,
    output wire [`BUF_ADDR_W-1:0] read_address,
    input  wire                   read_grant,
    input  wire                   response_valid,
    input  wire [127:0]           response_data,
    input  wire                   response_corrected,
    input  wire                   response_uncorrectable,
    // link table reads
    output wire                   link_request,
    output wire [`CELL_W-1:0]     link_cell,
    input  wire                   link_grant,
    input  wire                   link_valid,
    input  wire [`CELL_W-1:0]     link_next,
    input  wire                   link_uncorrectable,
    // frees
    output reg                    single_request,
    output reg  [`CELL_W-1:0]     single_cell,
    input  wire                   single_grant,
    output reg                    chain_request,
    output reg  [`CELL_W-1:0]     chain_head,
    input  wire                   chain_grant,
    // statistics
    output reg                    stat_valid,
    output reg  [`STAT_ID_W-1:0]  stat_id,
    output reg  [`LEN_W-1:0]      stat_bytes
);

    localparam [1:0] IDLE = 2'd0, RUN = 2'd1, DISCARD = 2'd2;

    reg [1:0]            phase;
    reg [`EVENT_W-1:0]   frame_event;
    reg [10:0]           length, remaining;
    reg [1:0]            vlan_op;
    reg [15:0]           vlan_tag;
    reg                  dscp_enable, ttl_decrement, checksum_enable;
    reg [5:0]            dscp;
    reg [15:0]           checksum;
    reg [6:0]            tos_position, ttl_position, checksum_high_position, checksum_low_position;

    assign eg_ready = running && phase == IDLE;

    wire take_frame = eg_valid && eg_ready;

    // fetch
    reg [`CELL_W-1:0] fetch_cell, next_cell;
    reg               fetch_cell_ok, next_ok, link_todo, chain_broken;
    reg [1:0]         fetch_word;
    reg [6:0]         fetch_left;
    reg [1:0]         outstanding, stored;

    wire [6:0]  frame_words  = eg_length[10:4] + {6'd0, eg_length[3:0] != 4'd0};
    wire [10:0] frame_output = eg_edit[`EDIT_VLAN_OP] == `VLAN_PUSH ? eg_length + 11'd4 :
                               eg_edit[`EDIT_VLAN_OP] == `VLAN_POP  ? eg_length - 11'd4 :
                                                                      eg_length;

    wire last_in_cell = fetch_word == 2'd3 || fetch_left == 7'd1;
    wire credit       = {1'b0, outstanding} + {1'b0, stored} < 3'd3;

    assign read_request = phase == RUN && fetch_left != 7'd0 && fetch_cell_ok && credit
                       && !(last_in_cell && single_request);
    assign read_address = {fetch_cell, fetch_word};
    assign link_request = phase == RUN && link_todo;
    assign link_cell    = fetch_cell;

    wire issue   = read_request && read_grant;
    wire advance = phase == RUN && !fetch_cell_ok && next_ok;

    // past a link entry that cannot be trusted the words are zeros marked bad, so the
    // frame keeps its length and the transmit mac ends it with a bad fcs
    wire fill        = phase == RUN && chain_broken && !fetch_cell_ok && fetch_left != 7'd0
                    && outstanding == 2'd0 && stored != 2'd3;
    wire store_write = response_valid || fill;

    // word store, three words in order
    reg [127:0] store_data [0:2];
    reg [2:0]   store_corrected, store_uncorrectable, store_filled;
    reg [1:0]   write_slot, read_slot;

    always @(posedge clk)
        if (response_valid)
            store_data[write_slot] <= response_data;

    // serialize with edits, input offsets are frame offsets before any push or pop
    reg  [10:0] offset;
    reg         loading, inserted, uncorrectable_seen;
    reg  [6:0]  corrected_words;

    wire [127:0] word  = store_data[read_slot];
    wire [31:0]  chunk = store_filled[read_slot] ? 32'd0 : word[offset[3:2]*32 +: 32];
    wire         available   = stored != 2'd0;
    wire         room        = !txf_valid || txf_ready;
    wire         at_tag      = offset == 11'd12;
    wire         want_insert = vlan_op == `VLAN_PUSH && at_tag && !inserted;
    wire         want_skip   = vlan_op == `VLAN_POP && at_tag;
    wire         last_chunk  = {1'b0, offset} + 12'd4 >= {1'b0, length};
    wire         active      = phase == RUN && loading;

    wire do_insert = active && room && want_insert;
    wire do_skip   = active && available && want_skip;
    wire do_chunk  = active && available && room && !want_insert && !want_skip;
    wire consume   = do_skip || (do_chunk && (offset[3:2] == 2'd3 || last_chunk));

    wire word_uncorrectable = store_uncorrectable[read_slot];
    wire word_corrected     = store_corrected[read_slot];

    function hit;
        input [8:0] chunk_index;
        input [6:0] position;
        input [1:0] lane;
        hit = chunk_index == {4'd0, position[6:2]} && position[1:0] == lane;
    endfunction

    reg [31:0] edited;
    integer k;
    always @* begin
        edited = chunk;
        for (k = 0; k < 4; k = k + 1) begin
            if (vlan_op == `VLAN_REPLACE && at_tag && k >= 2)
                edited[k*8 +: 8] = (k == 2) ? vlan_tag[15:8] : vlan_tag[7:0];
            if (dscp_enable && hit(offset[10:2], tos_position, k[1:0]))
                edited[k*8 +: 8] = {dscp, chunk[k*8 +: 2]};
            if (ttl_decrement && hit(offset[10:2], ttl_position, k[1:0]))
                edited[k*8 +: 8] = chunk[k*8 +: 8] - 1'b1;
            if (checksum_enable && hit(offset[10:2], checksum_high_position, k[1:0]))
                edited[k*8 +: 8] = checksum[15:8];
            if (checksum_enable && hit(offset[10:2], checksum_low_position, k[1:0]))
                edited[k*8 +: 8] = checksum[7:0];
        end
    end

    wire        done_run    = phase == RUN && !loading && txf_valid && txf_ready && txf_eof;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            phase                   <= IDLE;
            fetch_cell_ok           <= 1'b0;
            next_ok                 <= 1'b0;
            link_todo               <= 1'b0;
            chain_broken            <= 1'b0;
            fetch_left              <= 7'd0;
            fetch_word              <= 2'd0;
            outstanding             <= 2'd0;
            stored                  <= 2'd0;
            write_slot              <= 2'd0;
            read_slot               <= 2'd0;
            store_corrected         <= 3'd0;
            store_uncorrectable     <= 3'd0;
            store_filled            <= 3'd0;
            loading                 <= 1'b0;
            inserted                <= 1'b0;
            uncorrectable_seen      <= 1'b0;
            corrected_words         <= 7'd0;
            offset                  <= 11'd0;
            remaining               <= 11'd0;
            txf_valid               <= 1'b0;
            single_request          <= 1'b0;
            chain_request           <= 1'b0;
            eg_done_valid           <= 1'b0;
            stat_valid              <= 1'b0;
            tx_backlog              <= 16'd0;
        end else begin
            eg_done_valid <= 1'b0;
            stat_valid    <= 1'b0;

            if (single_grant)
                single_request <= 1'b0;

            // accept a frame
            if (take_frame) begin
                if (link_up) begin
                    phase         <= RUN;
                    fetch_cell_ok <= 1'b1;
                    fetch_word    <= 2'd0;
                    fetch_left    <= frame_words;
                    link_todo     <= eg_length > 11'd64;
                    next_ok       <= 1'b0;
                    chain_broken  <= 1'b0;
                    loading       <= 1'b1;
                    inserted      <= 1'b0;
                    offset        <= 11'd0;
                    uncorrectable_seen <= 1'b0;
                    corrected_words    <= 7'd0;
                    remaining     <= frame_output;
                end else begin
                    phase         <= DISCARD;
                    chain_request <= 1'b1;
                end
            end

            // discard while the link is down
            if (phase == DISCARD && chain_grant) begin
                chain_request <= 1'b0;
                phase         <= IDLE;
                eg_done_valid <= 1'b1;
                stat_valid    <= 1'b1;
            end

            // fetch. a cell is freed once its last read is granted, because the read
            // reaches the RAM long before the cell can be allocated and written again.
            if (issue) begin
                fetch_word <= fetch_word + 1'b1;
                fetch_left <= fetch_left - 1'b1;
                if (last_in_cell) begin
                    single_request <= 1'b1;
                    if (fetch_left != 7'd1)
                        fetch_cell_ok <= 1'b0;
                end
            end
            if (link_grant)
                link_todo <= 1'b0;
            if (link_valid) begin
                next_ok      <= !link_uncorrectable;
                chain_broken <= link_uncorrectable;
            end
            if (fill)
                fetch_left <= fetch_left - 1'b1;
            if (advance) begin
                fetch_cell_ok <= 1'b1;
                next_ok       <= 1'b0;
                link_todo     <= fetch_left > 7'd4;
            end

            // word store
            outstanding <= outstanding + {1'b0, issue} - {1'b0, response_valid};
            stored      <= stored + {1'b0, store_write} - {1'b0, consume};
            if (store_write) begin
                write_slot <= write_slot == 2'd2 ? 2'd0 : write_slot + 1'b1;
                store_corrected[write_slot]     <= response_corrected && !fill;
                store_uncorrectable[write_slot] <= response_uncorrectable || fill;
                store_filled[write_slot]        <= fill;
            end
            if (consume) begin
                read_slot       <= read_slot == 2'd2 ? 2'd0 : read_slot + 1'b1;
                corrected_words <= corrected_words + {6'd0, word_corrected};
            end
            if (do_skip || do_chunk)
                uncorrectable_seen <= uncorrectable_seen || word_uncorrectable;

            // output
            if (txf_valid && txf_ready) begin
                txf_valid <= 1'b0;
                remaining <= remaining - ({9'd0, txf_bytes} + 11'd1);
            end
            if (do_insert) begin
                txf_valid <= 1'b1;
                inserted  <= 1'b1;
            end
            if (do_skip)
                offset <= offset + 11'd4;
            if (do_chunk) begin
                txf_valid <= 1'b1;
                offset    <= offset + 11'd4;
                if (last_chunk)
                    loading <= 1'b0;
            end

            // end of frame; its fate is counted by the transmit mac once it has left
            if (done_run) begin
                phase         <= IDLE;
                eg_done_valid <= 1'b1;
                stat_valid    <= corrected_words != 7'd0;
            end

            tx_backlog <= {5'd0, remaining} + tx_fifo_bytes < {5'd0, remaining} ? 16'hffff
                        : {5'd0, remaining} + tx_fifo_bytes;
        end

    always @(posedge clk) begin
        if (take_frame) begin
            frame_event            <= eg_event;
            length                 <= eg_length;
            vlan_op                <= eg_edit[`EDIT_VLAN_OP];
            vlan_tag               <= eg_edit[`EDIT_VLAN_TAG];
            dscp_enable            <= eg_edit[`EDIT_DSCP_EN];
            dscp                   <= eg_edit[`EDIT_DSCP];
            ttl_decrement          <= eg_edit[`EDIT_TTL_DEC];
            checksum_enable        <= eg_edit[`EDIT_CSUM_EN];
            checksum               <= eg_edit[`EDIT_IP_CSUM];
            tos_position           <= {1'b0, eg_edit[`EDIT_L3_OFFSET]} + 7'd1;
            ttl_position           <= {1'b0, eg_edit[`EDIT_L3_OFFSET]} + 7'd8;
            checksum_high_position <= {1'b0, eg_edit[`EDIT_L3_OFFSET]} + 7'd10;
            checksum_low_position  <= {1'b0, eg_edit[`EDIT_L3_OFFSET]} + 7'd11;
            fetch_cell             <= eg_head;
            chain_head             <= eg_head;
        end
        if (issue && last_in_cell)
            single_cell <= fetch_cell;
        if (link_valid)
            next_cell <= link_next;
        if (advance)
            fetch_cell <= next_cell;
        if (do_insert) begin
            txf_data   <= {vlan_tag[7:0], vlan_tag[15:8], 8'h00, 8'h81};
            txf_bytes  <= 2'd3;
            txf_sof    <= 1'b0;
            txf_eof    <= 1'b0;
            txf_status <= 3'd0;
        end
        if (do_chunk) begin
            txf_data   <= edited;
            txf_bytes  <= last_chunk ? length[1:0] - 1'b1 : 2'd3;
            txf_sof    <= offset == 11'd0;
            txf_eof    <= last_chunk;
            txf_status <= {2'b00, last_chunk && (uncorrectable_seen || word_uncorrectable)};
        end
        if (done_run || (phase == DISCARD && chain_grant))
            eg_done_event <= frame_event;
        if (done_run) begin
            stat_id    <= {2'b00, PORT, `ST_ECC_CORRECTED};
            stat_bytes <= {4'd0, corrected_words};
        end
        if (phase == DISCARD && chain_grant) begin
            stat_id    <= {2'b00, PORT, `ST_DROP_LINK_DOWN};
            stat_bytes <= length;
        end
    end

endmodule
