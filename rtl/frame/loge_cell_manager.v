module loge_cell_manager #(
    parameter CELLS      = 1536,
    parameter PORT_SHARE = 376,
    parameter SLOW_KEEP  = 32
) (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              running,
    // allocation, requesters 0-3 are the receive ports and 4 the slow path
    input  wire [4:0]        alloc_request,
    output wire [4:0]        alloc_grant,
    output wire [3:0]        alloc_deny,
    output wire [10:0]       alloc_cell,
    // link writes of the receive ports, written one cycle after the grant
    input  wire [3:0]        link_write_request,
    input  wire [4*11-1:0]   link_write_cell,
    input  wire [4*15-1:0]   link_write_entry,
    output wire [3:0]        link_write_grant,
    // link reads, requesters 0-3 are the egress editors and 4 the register block
    input  wire [4:0]        link_read_request,
    input  wire [5*11-1:0]   link_read_cell,
    output wire [4:0]        link_read_grant,
    output reg  [4:0]        link_read_valid,
    output wire [14:0]       link_read_entry,
    output wire              link_read_uncorrectable,
    // slow-path chains
    input  wire              sp_link_valid,
    input  wire [10:0]       sp_link_cell,
    input  wire [10:0]       sp_link_next,
    // frees: whole chains (0 scheduler, 1-4 receive ports, 5-8 egress editors) and single
    // cells (0-3 egress editors, 4 slow path)
    input  wire [8:0]        chain_request,
    input  wire [9*11-1:0]   chain_head,
    output wire [8:0]        chain_grant,
    input  wire [4:0]        single_request,
    input  wire [5*11-1:0]   single_cell,
    output wire [4:0]        single_grant,
    // error injection, one entry each, stored bits inverted
    input  wire              link_inject,
    input  wire [20:0]       link_inject_mask,
    output wire              link_inject_taken,
    input  wire              free_inject,
    input  wire [15:0]       free_inject_mask,
    output wire              free_inject_taken,
    // status
    output reg  [10:0]       free_cells,
    output wire [5*9-1:0]    owner_cells,
    output reg               free_error,
    output reg  [1:0]        entry_corrected,
    output reg  [1:0]        entry_uncorrectable,
    output reg               free_stopped,
    output reg               link_fault
);

    localparam [2:0] OWNER_SLOW = 3'd4;

    // owner counts
    wire [4:0] quota_ok, owner_holds;
    reg        push_valid;
    reg  [10:0] push_cell;
    reg  [2:0]  push_owner;
    wire [7:0]  owner_holds_any = {3'b000, owner_holds};
    wire        push_ok = push_valid && owner_holds_any[push_owner];

    genvar o;
    generate
        for (o = 0; o < 5; o = o + 1) begin : owner
            localparam [8:0] LIMIT = (o == 4) ? SLOW_KEEP : PORT_SHARE;
            reg [8:0] held;
            always @(posedge clk or negedge rst_n)
                if (!rst_n)
                    held <= 9'd0;
                else
                    held <= held + {8'd0, alloc_grant[o]} - {8'd0, push_ok && push_owner == o};
            assign quota_ok[o]           = held < LIMIT && !link_fault;
            assign owner_holds[o]        = held != 9'd0;
            assign owner_cells[o*9 +: 9] = held;
        end
    endgenerate

    // spare cells ready for allocation
    reg  [1:0]  spare_count;
    reg  [10:0] spare_first, spare_second;
    reg  [10:0] fresh;
    reg         fifo_arriving;
    wire [10:0] fifo_read_data;
    reg  [10:0] fifo_write_pointer, fifo_read_pointer;
    reg  [11:0] fifo_count;
    reg         sp_end_pending;
    reg  [10:0] sp_end_cell;
    reg  [1:0]  sp_link_count;
    wire        free_read_corrected, free_read_uncorrectable;

    wire [4:0] alloc_eligible = alloc_request & quota_ok & {!sp_end_pending && sp_link_count == 2'd0, 4'b1111};
    wire [4:0] alloc_pick;
    wire       alloc_any = |alloc_eligible && spare_count != 2'd0;

    loge_frame_arbiter #(.N(5)) alloc_arbiter (
        .clk(clk), .rst_n(rst_n),
        .request(alloc_eligible), .advance(spare_count != 2'd0), .grant(alloc_pick)
    );

    assign alloc_grant = alloc_any ? alloc_pick : 5'd0;
    assign alloc_deny  = alloc_request[3:0] & ~quota_ok[3:0];
    assign alloc_cell  = spare_first;

    // cells never used come from a counter, so the free list needs no fill after reset
    wire fresh_push = fresh != CELLS && !fifo_arriving && spare_count != 2'd2;
    wire fifo_issue = fresh == CELLS && fifo_count != 12'd0
                   && ({1'b0, spare_count} + {2'b0, fifo_arriving}) < 3'd2;
    wire fifo_taken = fifo_arriving && !free_read_uncorrectable;
    wire incoming   = fresh_push || fifo_taken;
    wire [10:0] incoming_cell = fifo_arriving ? fifo_read_data : fresh;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            spare_count   <= 2'd0;
            fresh         <= 11'd0;
            fifo_arriving <= 1'b0;
        end else begin
            fifo_arriving <= fifo_issue;
            if (fresh_push)
                fresh <= fresh + 1'b1;
            case ({alloc_any, incoming})
                2'b10: spare_count <= spare_count - 1'b1;
                2'b01: spare_count <= spare_count + 1'b1;
                default: ;
            endcase
        end

    always @(posedge clk)
        case ({alloc_any, incoming})
            2'b10: spare_first <= spare_second;
            2'b01: begin
                if (spare_count == 2'd0)
                    spare_first <= incoming_cell;
                else
                    spare_second <= incoming_cell;
            end
            2'b11: begin
                if (spare_count == 2'd1)
                    spare_first <= incoming_cell;
                else begin
                    spare_first  <= spare_second;
                    spare_second <= incoming_cell;
                end
            end
            default: ;
        endcase

    // free list, entries stored as {code, cell}
    wire [4:0]  push_code;
    wire [15:0] free_stored;

    loge_entry_encode #(.DATA_W(11), .CHECK_W(5)) free_encode (.data(push_cell), .check(push_code));

    assign free_inject_taken = push_ok && free_inject;

    loge_frame_ram #(.WIDTH(16), .DEPTH(2048), .ADDR_W(11)) free_list (
        .clk(clk),
        .write_enable(push_ok),
        .write_address(fifo_write_pointer),
        .write_data({push_code, push_cell} ^ (free_inject ? free_inject_mask : 16'd0)),
        .read_enable(fifo_issue),
        .read_address(fifo_read_pointer),
        .read_data(free_stored)
    );

    loge_entry_check #(.DATA_W(11), .CHECK_W(5)) free_check (
        .stored(free_stored), .data(fifo_read_data),
        .corrected(free_read_corrected), .uncorrectable(free_read_uncorrectable)
    );

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            fifo_write_pointer <= 11'd0;
            fifo_read_pointer  <= 11'd0;
            fifo_count         <= 12'd0;
        end else begin
            if (push_ok)
                fifo_write_pointer <= fifo_write_pointer + 1'b1;
            if (fifo_issue)
                fifo_read_pointer <= fifo_read_pointer + 1'b1;
            fifo_count <= fifo_count + {11'd0, push_ok} - {11'd0, fifo_issue};
        end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            free_cells <= CELLS;
            free_error <= 1'b0;
        end else begin
            free_cells <= free_cells + {10'd0, push_ok} - {10'd0, alloc_any} - {10'd0, fifo_arriving && !fifo_taken};
            free_error <= push_valid && !push_ok;
        end

    // link table, port A walks chains, port B serves writes and reads
    // entry: [10:0] next cell, [11] end of chain, [14:12] owner (0-3 receive port, 4 slow path),
    // stored as {code, entry}
    (* no_rw_check *)
    reg  [20:0] link_table [0:CELLS-1];
    reg  [20:0] link_a_stored, link_b_stored;
    wire [14:0] link_a_data, link_b_data;
    wire [5:0]  link_b_code;
    wire        link_a_corrected, link_a_uncorrectable, link_b_corrected, link_b_uncorrectable;
    wire        link_a_enable;
    wire [10:0] link_a_address;
    reg         link_b_enable, link_b_write;
    reg  [10:0] link_b_address;
    reg  [14:0] link_b_write_data;

    loge_entry_encode #(.DATA_W(15), .CHECK_W(6)) link_encode (.data(link_b_write_data), .check(link_b_code));

    assign link_inject_taken = link_b_write && link_inject;

    always @(posedge clk)
        if (link_a_enable)
            link_a_stored <= link_table[link_a_address];

    always @(posedge clk) begin
        if (link_b_write)
            link_table[link_b_address] <= {link_b_code, link_b_write_data} ^ (link_inject ? link_inject_mask : 21'd0);
        if (link_b_enable)
            link_b_stored <= link_table[link_b_address];
    end

    loge_entry_check #(.DATA_W(15), .CHECK_W(6)) link_a_check (
        .stored(link_a_stored), .data(link_a_data),
        .corrected(link_a_corrected), .uncorrectable(link_a_uncorrectable)
    );
    loge_entry_check #(.DATA_W(15), .CHECK_W(6)) link_b_check (
        .stored(link_b_stored), .data(link_b_data),
        .corrected(link_b_corrected), .uncorrectable(link_b_uncorrectable)
    );

    // sp_link has no ready, so slow-path links queue here. the end mark of a cell just
    // given to the slow path goes first, which keeps it ahead of any link to that cell.
    reg  [21:0] sp_link_head, sp_link_tail;
    wire        sp_link_serve = sp_link_count != 2'd0 && !sp_end_pending;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            sp_link_count <= 2'd0;
        else
            sp_link_count <= sp_link_count + {1'b0, sp_link_valid && running} - {1'b0, sp_link_serve};

    always @(posedge clk) begin
        if (sp_link_serve)
            sp_link_head <= sp_link_tail;
        if (sp_link_valid) begin
            if (sp_link_count == 2'd0 || (sp_link_count == 2'd1 && sp_link_serve))
                sp_link_head <= {sp_link_cell, sp_link_next};
            else
                sp_link_tail <= {sp_link_cell, sp_link_next};
        end
    end

    wire       port_b_shared = !sp_end_pending && sp_link_count == 2'd0;
    wire [8:0] port_b_request = {link_read_request, link_write_request};
    wire [8:0] port_b_pick;

    loge_frame_arbiter #(.N(9)) port_b_arbiter (
        .clk(clk), .rst_n(rst_n),
        .request(port_b_request), .advance(port_b_shared), .grant(port_b_pick)
    );

    wire [8:0] port_b_grant = port_b_shared ? port_b_pick : 9'd0;
    assign link_write_grant = port_b_grant[3:0];
    assign link_read_grant  = port_b_grant[8:4];

    // port B inputs are registered, a write lands one cycle after its grant
    reg        next_b_enable, next_b_write;
    reg [10:0] next_b_address;
    reg [14:0] next_b_write_data;

    integer b;
    always @* begin
        b                 = 0;
        next_b_enable     = 1'b0;
        next_b_write      = 1'b0;
        next_b_address    = 11'd0;
        next_b_write_data = 15'd0;
        if (sp_end_pending) begin
            next_b_write      = 1'b1;
            next_b_address    = sp_end_cell;
            next_b_write_data = {OWNER_SLOW, 1'b1, 11'd0};
        end else if (sp_link_count != 2'd0) begin
            next_b_write      = 1'b1;
            next_b_address    = sp_link_head[21:11];
            next_b_write_data = {OWNER_SLOW, 1'b0, sp_link_head[10:0]};
        end else begin
            for (b = 0; b < 4; b = b + 1)
                if (port_b_grant[b]) begin
                    next_b_write      = 1'b1;
                    next_b_address    = next_b_address | link_write_cell[b*11 +: 11];
                    next_b_write_data = next_b_write_data | link_write_entry[b*15 +: 15];
                end
            for (b = 0; b < 5; b = b + 1)
                if (port_b_grant[4+b]) begin
                    next_b_enable  = 1'b1;
                    next_b_address = next_b_address | link_read_cell[b*11 +: 11];
                end
        end
    end

    reg [4:0] link_read_issued;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            link_b_enable    <= 1'b0;
            link_b_write     <= 1'b0;
            link_read_issued <= 5'd0;
            link_read_valid  <= 5'd0;
            sp_end_pending   <= 1'b0;
        end else begin
            link_b_enable    <= next_b_enable;
            link_b_write     <= next_b_write;
            link_read_issued <= link_read_grant;
            link_read_valid  <= link_read_issued;
            sp_end_pending   <= alloc_grant[4];
        end

    always @(posedge clk) begin
        link_b_address    <= next_b_address;
        link_b_write_data <= next_b_write_data;
        if (alloc_grant[4])
            sp_end_cell <= spare_first;
    end

    assign link_read_entry         = link_b_data;
    assign link_read_uncorrectable = link_b_uncorrectable;

    // free engine: single cells go first, then the two chain walkers, then a new chain.
    // a walker issues at most every other cycle because its next cell comes from the RAM,
    // so two walkers are needed for one cell a cycle.
    reg  [1:0]  walker_busy, walker_ready;
    reg  [10:0] walker_next [0:1];
    reg         walk_valid, walk_chain, walk_walker;
    reg  [10:0] walk_cell;

    wire [4:0] single_pick;
    wire       single_any = |single_request;

    loge_frame_arbiter #(.N(5)) single_arbiter (
        .clk(clk), .rst_n(rst_n),
        .request(single_request), .advance(1'b1), .grant(single_pick)
    );

    assign single_grant = single_pick;

    wire issue_walker0 = !single_any && walker_ready[0];
    wire issue_walker1 = !single_any && !walker_ready[0] && walker_ready[1];
    wire chain_start   = !single_any && walker_ready == 2'b00 && walker_busy != 2'b11
                      && |chain_request;
    wire start_walker  = walker_busy[0];

    wire [8:0] chain_pick;

    loge_frame_arbiter #(.N(9)) chain_arbiter (
        .clk(clk), .rst_n(rst_n),
        .request(chain_request), .advance(chain_start), .grant(chain_pick)
    );

    assign chain_grant = chain_start ? chain_pick : 9'd0;

    reg [10:0] single_selected, chain_selected;
    integer s;
    always @* begin
        single_selected = 11'd0;
        for (s = 0; s < 5; s = s + 1)
            if (single_pick[s])
                single_selected = single_selected | single_cell[s*11 +: 11];
        chain_selected = 11'd0;
        for (s = 0; s < 9; s = s + 1)
            if (chain_pick[s])
                chain_selected = chain_selected | chain_head[s*11 +: 11];
    end

    assign link_a_enable  = single_any || issue_walker0 || issue_walker1 || chain_start;
    assign link_a_address = single_any    ? single_selected :
                            issue_walker0 ? walker_next[0] :
                            issue_walker1 ? walker_next[1] : chain_selected;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            walker_busy  <= 2'b00;
            walker_ready <= 2'b00;
            walk_valid   <= 1'b0;
            walk_chain   <= 1'b0;
            push_valid   <= 1'b0;
        end else begin
            walk_valid <= link_a_enable;
            walk_chain <= !single_any;
            if (issue_walker0)
                walker_ready[0] <= 1'b0;
            if (issue_walker1)
                walker_ready[1] <= 1'b0;
            if (chain_start)
                walker_busy[start_walker] <= 1'b1;
            // a cell whose entry cannot be trusted is kept, with the rest of its chain,
            // because its owner and successor are unknown. the event_clk reset returns them.
            if (walk_valid && walk_chain) begin
                walker_ready[walk_walker] <= !link_a_data[11] && !link_a_uncorrectable;
                walker_busy[walk_walker]  <= !link_a_data[11] && !link_a_uncorrectable;
            end
            push_valid <= walk_valid && !link_a_uncorrectable;
        end

    always @(posedge clk) begin
        walk_cell   <= link_a_address;
        walk_walker <= issue_walker0 ? 1'b0 : issue_walker1 ? 1'b1 : start_walker;
        if (walk_valid && walk_chain)
            walker_next[walk_walker] <= link_a_data[10:0];
        push_cell  <= walk_cell;
        push_owner <= link_a_data[14:12];
    end

    // entry errors, each read judged in the cycle its data is used
    wire a_read    = walk_valid;
    wire b_read    = |link_read_valid;
    wire free_read = fifo_arriving;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            entry_corrected     <= 2'd0;
            entry_uncorrectable <= 2'd0;
            free_stopped        <= 1'b0;
            link_fault          <= 1'b0;
        end else begin
            entry_corrected     <= {1'b0, a_read && link_a_corrected} + {1'b0, b_read && link_b_corrected}
                                 + {1'b0, free_read && free_read_corrected};
            entry_uncorrectable <= {1'b0, a_read && link_a_uncorrectable} + {1'b0, b_read && link_b_uncorrectable}
                                 + {1'b0, free_read && free_read_uncorrectable};
            free_stopped        <= a_read && link_a_uncorrectable;
            if (entry_uncorrectable != 2'd0)
                link_fault <= 1'b1;
        end

endmodule
