`timescale 1ns / 1ps

module tb_async_fifo;

    reg write_clock = 0, read_clock = 0;
    reg write_reset_n = 0, read_reset_n = 0;
    always #3.1 write_clock = ~write_clock;
    always #5.0 read_clock = ~read_clock;

    reg        write_valid = 0;
    wire       write_ready;
    reg  [7:0] write_data = 0;
    wire       read_valid;
    reg        read_ready = 0;
    wire [7:0] read_data;
    wire [3:0] write_level, read_level;

    loge_async_fifo #(.WIDTH(8), .ADDR_WIDTH(3)) fifo (
        .wr_clk(write_clock), .wr_rst_n(write_reset_n), .wr_run(1'b1),
        .wr_valid(write_valid), .wr_ready(write_ready),
        .wr_data(write_data), .wr_level(write_level),
        .rd_clk(read_clock), .rd_rst_n(read_reset_n), .rd_run(1'b1),
        .rd_valid(read_valid), .rd_ready(read_ready),
        .rd_data(read_data), .rd_level(read_level));

    integer order_errors = 0, overfill = 0, received = 0, full_seen = 0, passed = 0, failed = 0;
    reg [7:0] next_value = 0;

    always @(posedge write_clock) begin
        if (write_valid && write_ready)
            write_data <= write_data + 1'b1;
        write_valid <= ($random % 3) != 0;
        if (write_level > 8)
            overfill = overfill + 1;
        if (write_level == 8 && !write_ready)
            full_seen = full_seen + 1;
    end

    always @(posedge read_clock) begin
        if (read_valid && read_ready) begin
            if (read_data !== next_value)
                order_errors = order_errors + 1;
            next_value <= next_value + 1'b1;
            received = received + 1;
        end
        read_ready <= ($random % 4) == 0;
    end

    task check(input ok, input [255:0] name);
        begin
            if (ok) passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s", name);
            end
        end
    endtask

    initial begin
        #20 write_reset_n = 1;
        read_reset_n = 1;
        #200000;
        check(received > 1000, "data moves");
        check(order_errors == 0, "order and data");
        check(overfill == 0, "never more than eight words");
        check(full_seen > 0, "full reached and refused");
        $display("%0d received, %0d order errors", received, order_errors);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

endmodule
