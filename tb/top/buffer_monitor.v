`timescale 1ps/1ps

module buffer_monitor;

    localparam CELLS      = 1536;
    localparam MAX_ERRORS = 5;

    integer observed;
    integer errors;

    initial begin
        errors = 0;
        #1;
        observed = tb_top.observed;
    end

    task report(input [8*24-1:0] what, input [10:0] number);
        begin
            errors = errors + 1;
            if (errors <= MAX_ERRORS)
                $fwrite(observed, "err buffer at %0.3f ns: cell %0d %0s\n", $realtime / 1000.0, number, what);
        end
    endtask

    wire        clk        = tb_top.dut.frame_path.clk;
    wire        rst_n      = tb_top.dut.frame_path.rst_n;
    wire [4:0]  alloc      = tb_top.dut.frame_path.cells.alloc_grant;
    wire [10:0] alloc_cell = tb_top.dut.frame_path.cells.alloc_cell;
    wire        push       = tb_top.dut.frame_path.cells.push_ok;
    wire [10:0] push_cell  = tb_top.dut.frame_path.cells.push_cell;

    // a cell is handed out only while free and returned only while allocated; the
    // event_clk reset frees every cell
    reg [CELLS-1:0] allocated;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            allocated <= {CELLS{1'b0}};
        else begin
            if (alloc != 5'd0) begin
                if (allocated[alloc_cell])
                    report("handed out while held", alloc_cell);
                allocated[alloc_cell] <= 1'b1;
            end
            if (push) begin
                if (!allocated[push_cell])
                    report("freed while free", push_cell);
                allocated[push_cell] <= 1'b0;
            end
        end

endmodule
