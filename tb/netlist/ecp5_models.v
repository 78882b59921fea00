`timescale 1ps/1ps

// behavioural models of the ECP5 primitives that the yosys share folder holds only as
// black boxes; they follow the assumptions of the RTL's own simulation branches

module EHXPLLL (
    input      CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
    input      STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
    output reg CLKOP, CLKOS, CLKOS2, CLKOS3,
    output     LOCK, INTLOCK, REFCLK, CLKINTFB
);

    parameter CLKI_DIV = 1;
    parameter CLKFB_DIV = 1;
    parameter CLKOP_DIV = 8;
    parameter CLKOS_DIV = 8;
    parameter CLKOS2_DIV = 8;
    parameter CLKOS3_DIV = 8;
    parameter CLKOP_ENABLE = "ENABLED";
    parameter CLKOS_ENABLE = "DISABLED";
    parameter CLKOS2_ENABLE = "DISABLED";
    parameter CLKOS3_ENABLE = "DISABLED";
    parameter CLKOP_CPHASE = 0;
    parameter CLKOS_CPHASE = 0;
    parameter CLKOS2_CPHASE = 0;
    parameter CLKOS3_CPHASE = 0;
    parameter CLKOP_FPHASE = 0;
    parameter CLKOS_FPHASE = 0;
    parameter CLKOS2_FPHASE = 0;
    parameter CLKOS3_FPHASE = 0;
    parameter FEEDBK_PATH = "CLKOP";
    parameter CLKOP_TRIM_POL = "RISING";
    parameter CLKOP_TRIM_DELAY = 0;
    parameter CLKOS_TRIM_POL = "RISING";
    parameter CLKOS_TRIM_DELAY = 0;
    parameter OUTDIVIDER_MUXA = "DIVA";
    parameter OUTDIVIDER_MUXB = "DIVB";
    parameter OUTDIVIDER_MUXC = "DIVC";
    parameter OUTDIVIDER_MUXD = "DIVD";
    parameter PLL_LOCK_MODE = 0;
    parameter PLL_LOCK_DELAY = 200;
    parameter STDBY_ENABLE = "DISABLED";
    parameter REFIN_RESET = "DISABLED";
    parameter SYNC_ENABLE = "DISABLED";
    parameter INT_LOCK_STICKY = "ENABLED";
    parameter DPHASE_SOURCE = "DISABLED";
    parameter PLLRST_ENA = "DISABLED";
    parameter INTFB_WAKE = "DISABLED";

    localparam LOCK_EDGES = 24;

    reg      locked;
    realtime last_edge, input_period, vco_period;
    integer  edges;

    initial begin
        if (FEEDBK_PATH != "CLKOP" && FEEDBK_PATH != "INT_OP") begin
            $display("EHXPLLL %m: feedback path %0s not modelled", FEEDBK_PATH);
            $finish;
        end
        locked = 1'b0;
        edges  = 0;
        CLKOP  = 1'b0;
        CLKOS  = 1'b0;
        CLKOS2 = 1'b0;
        CLKOS3 = 1'b0;
    end

    // vco period from the measured reference, as the feedback divider sets it on CLKOP
    always @(posedge CLKI) begin
        if (edges > 0)
            input_period = $realtime - last_edge;
        last_edge = $realtime;
        edges = edges + 1;
        if (edges == LOCK_EDGES) begin
            vco_period = input_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
            locked = 1'b1;
        end
    end

    // output delay from the common start, coarse and eighth-step phase counted in vco cycles
    function real start_delay(input integer cphase, input integer fphase, input integer divider);
        real offset;
        begin
            offset = (cphase + fphase / 8.0 - CLKOP_CPHASE - CLKOP_FPHASE / 8.0) * vco_period;
            while (offset < 0.0)
                offset = offset + divider * vco_period;
            start_delay = offset;
        end
    endfunction

    initial begin
        wait (locked);
        if (CLKOP_ENABLE == "ENABLED")
            forever begin
                CLKOP = 1'b1;
                #(vco_period * CLKOP_DIV / 2.0);
                CLKOP = 1'b0;
                #(vco_period * CLKOP_DIV / 2.0);
            end
    end

    initial begin
        wait (locked);
        #(start_delay(CLKOS_CPHASE, CLKOS_FPHASE, CLKOS_DIV));
        if (CLKOS_ENABLE == "ENABLED")
            forever begin
                CLKOS = 1'b1;
                #(vco_period * CLKOS_DIV / 2.0);
                CLKOS = 1'b0;
                #(vco_period * CLKOS_DIV / 2.0);
            end
    end

    initial begin
        wait (locked);
        #(start_delay(CLKOS2_CPHASE, CLKOS2_FPHASE, CLKOS2_DIV));
        if (CLKOS2_ENABLE == "ENABLED")
            forever begin
                CLKOS2 = 1'b1;
                #(vco_period * CLKOS2_DIV / 2.0);
                CLKOS2 = 1'b0;
                #(vco_period * CLKOS2_DIV / 2.0);
            end
    end

    initial begin
        wait (locked);
        #(start_delay(CLKOS3_CPHASE, CLKOS3_FPHASE, CLKOS3_DIV));
        if (CLKOS3_ENABLE == "ENABLED")
            forever begin
                CLKOS3 = 1'b1;
                #(vco_period * CLKOS3_DIV / 2.0);
                CLKOS3 = 1'b0;
                #(vco_period * CLKOS3_DIV / 2.0);
            end
    end

    assign LOCK     = locked;
    assign INTLOCK  = locked;
    assign REFCLK   = CLKI;
    assign CLKINTFB = 1'b0;

    wire unused = ^{CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG, STDBY, PLLWAKESYNC, RST,
                    ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3};

endmodule

module IDDRX1F (
    input      D, SCLK, RST,
    output reg Q0, Q1
);

    parameter GSR = "ENABLED";

    reg rise_sample, fall_sample;

    initial begin
        rise_sample = 1'b0;
        fall_sample = 1'b0;
        Q0 = 1'b0;
        Q1 = 1'b0;
    end

    always @(posedge SCLK)
        rise_sample <= D;

    always @(negedge SCLK)
        fall_sample <= D;

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            Q0 <= rise_sample;
            Q1 <= fall_sample;
        end

endmodule

module ODDRX1F (
    input  SCLK, RST, D0, D1,
    output Q
);

    parameter GSR = "ENABLED";

    reg rise_data, fall_data;

    initial begin
        rise_data = 1'b0;
        fall_data = 1'b0;
    end

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            rise_data <= 1'b0;
            fall_data <= 1'b0;
        end else begin
            rise_data <= D0;
            fall_data <= D1;
        end

    assign Q = SCLK ? rise_data : fall_data;

endmodule

// 1,024 rows of 18 bits; a 9-bit word is half a row, the 1, 2 and 4-bit words skip the
// two parity bits, and a 36-bit word (write on A, read on B) takes two rows
module DP16KD (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3,
    input  DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3,
    output DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3,
    input  DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3,
    output DOB2, DOB1, DOB0
);

    parameter DATA_WIDTH_A = 18;
    parameter DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    parameter CLKAMUX = "CLKA";
    parameter CLKBMUX = "CLKB";
    parameter GSR = "ENABLED";
    parameter INIT_DATA = "STATIC";
    parameter WID = 0;

    parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
    parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
    parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
    parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
    parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
    parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
    parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
    parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
    parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
    parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
    parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
    parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
    parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
    parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
    parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
    parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

    localparam [20479:0] INIT_ALL = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

    reg [17:0] memory [0:1023];
    reg [35:0] latch_a, latch_b, pipe_a, pipe_b;
    integer    row;

    // each row takes 18 bits of a 20-bit field
    initial begin
        for (row = 0; row < 1024; row = row + 1)
            memory[row] = INIT_ALL[row * 20 +: 18];
        latch_a = 36'd0;
        latch_b = 36'd0;
        pipe_a  = 36'd0;
        pipe_b  = 36'd0;
        if (DATA_WIDTH_A == 36 && DATA_WIDTH_B != 36 && DATA_WIDTH_B != 18 && DATA_WIDTH_B != 9) begin
            $display("DP16KD %m: read width %0d beside a 36-bit write port not modelled", DATA_WIDTH_B);
            $finish;
        end
    end

    function integer data_bit(input integer index);
        data_bit = index < 8 ? index : index + 1;
    endfunction

    function [35:0] read_word(input integer width, input [13:0] address);
        reg [17:0] line;
        integer    k;
        begin
            read_word = 36'd0;
            line = memory[address[13:4]];
            case (width)
                36: read_word = {memory[{address[13:5], 1'b1}], memory[{address[13:5], 1'b0}]};
                18: read_word[17:0] = line;
                9:  read_word[8:0] = address[3] ? line[17:9] : line[8:0];
                4:  for (k = 0; k < 4; k = k + 1) read_word[k] = line[data_bit(address[3:2] * 4 + k)];
                2:  for (k = 0; k < 2; k = k + 1) read_word[k] = line[data_bit(address[3:1] * 2 + k)];
                default: read_word[0] = line[data_bit(address[3:0])];
            endcase
        end
    endfunction

    // rows after a write; the byte enables of the 18 and 36-bit words are address bits 0 to 3
    function [35:0] write_rows(input integer width, input [13:0] address, input [35:0] data);
        reg [17:0] low, high;
        integer    k;
        begin
            low  = memory[{address[13:5], 1'b0}];
            high = memory[{address[13:5], 1'b1}];
            if (width == 36) begin
                if (address[0]) low[8:0]   = data[8:0];
                if (address[1]) low[17:9]  = data[17:9];
                if (address[2]) high[8:0]  = data[26:18];
                if (address[3]) high[17:9] = data[35:27];
                write_rows = {high, low};
            end else begin
                low = memory[address[13:4]];
                case (width)
                    18: begin
                        if (address[0]) low[8:0]  = data[8:0];
                        if (address[1]) low[17:9] = data[17:9];
                    end
                    9: if (address[3]) low[17:9] = data[8:0]; else low[8:0] = data[8:0];
                    4: for (k = 0; k < 4; k = k + 1) low[data_bit(address[3:2] * 4 + k)] = data[k];
                    2: for (k = 0; k < 2; k = k + 1) low[data_bit(address[3:1] * 2 + k)] = data[k];
                    default: low[data_bit(address[3:0])] = data[0];
                endcase
                write_rows = {18'd0, low};
            end
        end
    endfunction

    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4,
                          DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4,
                          DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire        select_a  = {CSA2, CSA1, CSA0} == {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
    wire        select_b  = {CSB2, CSB1, CSB0} == {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};
    wire        clock_a   = CLKAMUX == "INV" ? !CLKA : CLKA;
    wire        clock_b   = CLKBMUX == "INV" ? !CLKB : CLKB;
    wire        reset_a   = RESETMODE == "ASYNC" && RSTA;
    wire        reset_b   = RESETMODE == "ASYNC" && RSTB;

    // writes land after the reads of the same edge, so a read on the other port gets the old word
    reg [35:0] rows_a, rows_b;

    always @(posedge clock_a or posedge reset_a)
        if (RSTA) begin
            latch_a <= 36'd0;
            pipe_a  <= 36'd0;
        end else begin
            if (OCEA)
                pipe_a <= latch_a;
            if (CEA && select_a && WEA) begin
                rows_a = write_rows(DATA_WIDTH_A, address_a, {data_b, data_a});
                if (DATA_WIDTH_A == 36) begin
                    memory[{address_a[13:5], 1'b0}] <= rows_a[17:0];
                    memory[{address_a[13:5], 1'b1}] <= rows_a[35:18];
                end else
                    memory[address_a[13:4]] <= rows_a[17:0];
                if (WRITEMODE_A == "READBEFOREWRITE")
                    latch_a <= read_word(DATA_WIDTH_A, address_a);
                else if (WRITEMODE_A == "WRITETHROUGH")
                    latch_a <= DATA_WIDTH_A == 18 ? rows_a : {18'd0, data_a};
            end else if (CEA && select_a && DATA_WIDTH_A != 36)
                latch_a <= read_word(DATA_WIDTH_A, address_a);
        end

    always @(posedge clock_b or posedge reset_b)
        if (RSTB) begin
            latch_b <= 36'd0;
            pipe_b  <= 36'd0;
        end else begin
            if (OCEB)
                pipe_b <= latch_b;
            if (CEB && select_b && WEB && DATA_WIDTH_B != 36) begin
                rows_b = write_rows(DATA_WIDTH_B, address_b, {18'd0, data_b});
                memory[address_b[13:4]] <= rows_b[17:0];
                if (WRITEMODE_B == "READBEFOREWRITE")
                    latch_b <= read_word(DATA_WIDTH_B, address_b);
                else if (WRITEMODE_B == "WRITETHROUGH")
                    latch_b <= DATA_WIDTH_B == 18 ? rows_b : {18'd0, data_b};
            end else if (CEB && select_b)
                latch_b <= read_word(DATA_WIDTH_B, address_b);
        end

    wire [35:0] out_a = REGMODE_A == "OUTREG" ? pipe_a : latch_a;
    wire [35:0] out_b = REGMODE_B == "OUTREG" ? pipe_b : latch_b;
    wire [35:0] pins  = DATA_WIDTH_B == 36 ? out_b : {out_b[17:0], out_a[17:0]};

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3,
            DOA2, DOA1, DOA0} = pins[17:0];
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3,
            DOB2, DOB1, DOB0} = pins[35:18];

endmodule

module DCCA (
    input  CLKI, CE,
    output CLKO
);

    // primary clock buffer with its enable; the design ties CE high
    assign CLKO = CLKI & CE;

endmodule

module TRELLIS_IO_TWO_STATE (
    inout  B,
    input  I, T,
    output O
);

    parameter DIR = "INPUT";

    generate
        if (DIR == "INPUT")
            assign O = B;
        else if (DIR == "OUTPUT")
            assign B = T ? 1'bz : I;
        else begin
            assign B = T ? 1'bz : I;
            assign O = B;
        end
    endgenerate

endmodule
