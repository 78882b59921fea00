module loge_rv_core (
    input  wire        clk,
    input  wire        rst_n,

    output wire [10:0] imem_addr,
    input  wire [31:0] imem_rdata,

    output wire        dmem_valid,
    input  wire        dmem_ready,
    output wire        dmem_write,
    output wire [31:0] dmem_addr,
    output wire [3:0]  dmem_wstrb,
    output wire [31:0] dmem_wdata,
    input  wire [31:0] dmem_rdata,

    output reg         halted,
    output reg  [2:0]  halt_cause,
    output reg  [31:0] halt_pc,

    output wire        retire_valid,
    output wire [31:0] retire_pc,
    output wire [4:0]  retire_rd,
    output wire [31:0] retire_wdata
);

    localparam [2:0] HALT_NONE        = 3'd0,
                     HALT_ILLEGAL     = 3'd1,
                     HALT_JUMP_ALIGN  = 3'd2,
                     HALT_DATA_ALIGN  = 3'd3,
                     HALT_ACCESS      = 3'd4,
                     HALT_ECALL       = 3'd5,
                     HALT_EBREAK      = 3'd6;

    // pipeline control, driven further down
    wire        redirect;
    wire [31:0] redirect_target;
    wire        execute_stall;
    wire        load_use;
    wire        halt_now;
    wire        decode_hold = execute_stall || load_use;

    // fetch
    reg  [31:0] decode_pc;
    reg         decode_valid;
    wire [31:0] decode_pc_plus4 = decode_pc + 32'd4;

    // the instruction RAM has no enable, so a held decode fetches its own word again
    wire [31:0] fetch_pc = redirect    ? redirect_target :
                           decode_hold ? decode_pc : decode_pc_plus4;

    assign imem_addr = fetch_pc[12:2];

    // decode
    wire [31:0] instruction = imem_rdata;
    wire [6:0]  opcode      = instruction[6:0];
    wire [2:0]  funct3      = instruction[14:12];
    wire [6:0]  funct7      = instruction[31:25];
    wire [4:0]  rs1         = instruction[19:15];
    wire [4:0]  rs2         = instruction[24:20];
    wire [4:0]  rd          = instruction[11:7];

    wire op_lui    = opcode == 7'b0110111;
    wire op_auipc  = opcode == 7'b0010111;
    wire op_jal    = opcode == 7'b1101111;
    wire op_jalr   = opcode == 7'b1100111;
    wire op_branch = opcode == 7'b1100011;
    wire op_load   = opcode == 7'b0000011;
    wire op_store  = opcode == 7'b0100011;
    wire op_imm    = opcode == 7'b0010011;
    wire op_reg    = opcode == 7'b0110011;
    wire op_fence  = opcode == 7'b0001111;
    wire is_ecall  = instruction == 32'h0000_0073;
    wire is_ebreak = instruction == 32'h0010_0073;

    wire shift_op     = funct3[1:0] == 2'b01;
    wire funct7_zero  = funct7 == 7'b0000000;
    wire funct7_alt   = funct7 == 7'b0100000;
    wire legal_load   = funct3 != 3'b011 && funct3[2:1] != 2'b11;
    wire legal_store  = !funct3[2] && funct3[1:0] != 2'b11;
    wire legal_imm    = !shift_op || funct7_zero || (funct3[2] && funct7_alt);
    wire legal_reg    = funct7_zero || (funct7_alt && (funct3 == 3'b000 || funct3 == 3'b101));

    wire legal = op_lui || op_auipc || op_jal
              || (op_jalr && funct3 == 3'b000)
              || (op_branch && funct3[2:1] != 2'b01)
              || (op_load && legal_load)
              || (op_store && legal_store)
              || (op_imm && legal_imm)
              || (op_reg && legal_reg)
              || (op_fence && funct3[2:1] == 2'b00)
              || is_ecall || is_ebreak;

    wire fetch_fault = decode_pc[31:13] != 19'd0;

    wire [2:0] decode_cause = fetch_fault ? HALT_ACCESS :
                              !legal      ? HALT_ILLEGAL :
                              is_ecall    ? HALT_ECALL :
                              is_ebreak   ? HALT_EBREAK : HALT_NONE;

    wire uses_rs1  = op_jalr || op_branch || op_load || op_store || op_imm || op_reg;
    wire uses_rs2  = op_branch || op_store || op_reg;
    wire writes_rd = op_lui || op_auipc || op_jal || op_jalr || op_load || op_imm || op_reg;

    // immediates
    wire [31:0] imm_i = {{20{instruction[31]}}, instruction[31:20]};
    wire [31:0] imm_s = {{20{instruction[31]}}, instruction[31:25], instruction[11:7]};
    wire [31:0] imm_b = {{19{instruction[31]}}, instruction[31], instruction[7],
                         instruction[30:25], instruction[11:8], 1'b0};
    wire [31:0] imm_u = {instruction[31:12], 12'd0};
    wire [31:0] imm_j = {{11{instruction[31]}}, instruction[31], instruction[19:12],
                         instruction[20], instruction[30:21], 1'b0};

    wire [31:0] immediate = op_store             ? imm_s :
                            op_branch            ? imm_b :
                            (op_lui || op_auipc) ? imm_u :
                            op_jal               ? imm_j : imm_i;

    wire [31:0] pc_relative = decode_pc + immediate;

    // register file, two asynchronous reads in LUT RAM
    (* ram_style = "distributed" *)
    reg  [31:0] registers [0:31];
    wire [31:0] file_rs1 = registers[rs1];
    wire [31:0] file_rs2 = registers[rs2];

    reg         writeback_valid;
    reg  [4:0]  writeback_rd;
    wire [31:0] writeback_value;

    always @(posedge clk)
        if (writeback_valid && writeback_rd != 5'd0)
            registers[writeback_rd] <= writeback_value;

    // operand bypass from execute and writeback into the execute registers
    reg         execute_valid;
    reg  [4:0]  execute_rd;
    reg         execute_load;
    wire [31:0] execute_result;

    wire rs1_zero = rs1 == 5'd0;
    wire rs2_zero = rs2 == 5'd0;
    wire rs1_from_execute   = execute_valid && rs1 == execute_rd;
    wire rs2_from_execute   = execute_valid && rs2 == execute_rd;
    wire rs1_from_writeback = writeback_valid && rs1 == writeback_rd;
    wire rs2_from_writeback = writeback_valid && rs2 == writeback_rd;

    wire [31:0] rs1_value = rs1_zero           ? 32'd0 :
                            rs1_from_execute   ? execute_result :
                            rs1_from_writeback ? writeback_value : file_rs1;
    wire [31:0] rs2_value = rs2_zero           ? 32'd0 :
                            rs2_from_execute   ? execute_result :
                            rs2_from_writeback ? writeback_value : file_rs2;

    assign load_use = decode_valid && execute_valid && execute_load && execute_rd != 5'd0
                   && ((uses_rs1 && rs1 == execute_rd) || (uses_rs2 && rs2 == execute_rd));

    // execute registers
    reg  [31:0] execute_pc;
    reg  [31:0] operand_a;
    reg  [31:0] operand_b;
    reg  [31:0] store_value;
    reg  [31:0] execute_target;
    reg  [31:0] fixed_value;
    reg         use_fixed;
    reg  [2:0]  execute_funct3;
    reg  [2:0]  execute_cause;
    reg         execute_store;
    reg         execute_jal;
    reg         execute_jalr;
    reg         execute_branch;
    reg         execute_subtract;
    reg         execute_arith;
    reg         execute_shift_left;

    always @(posedge clk)
        if (!execute_stall) begin
            execute_pc         <= decode_pc;
            execute_rd         <= writes_rd ? rd : 5'd0;
            operand_a          <= rs1_value;
            operand_b          <= (op_reg || op_branch) ? rs2_value : immediate;
            store_value        <= rs2_value;
            execute_target     <= pc_relative;
            fixed_value        <= op_lui ? imm_u : op_auipc ? pc_relative : decode_pc_plus4;
            use_fixed          <= op_lui || op_auipc || op_jal || op_jalr;
            execute_funct3     <= funct3;
            execute_cause      <= decode_cause;
            execute_load       <= op_load;
            execute_store      <= op_store;
            execute_jal        <= op_jal;
            execute_jalr       <= op_jalr;
            execute_branch     <= op_branch;
            execute_subtract   <= op_branch || (op_reg && funct3 == 3'b000 && funct7[5])
                                  || ((op_reg || op_imm) && funct3[2:1] == 2'b01);
            execute_arith      <= funct7[5];
            execute_shift_left <= funct3 == 3'b001;
        end

    // adder, shared by arithmetic, compares, addresses and jalr
    wire [32:0] sum = {1'b0, operand_a} + {1'b0, operand_b ^ {32{execute_subtract}}}
                    + {32'd0, execute_subtract};
    wire equal         = operand_a == operand_b;
    wire less_unsigned = !sum[32];
    wire less_signed   = (operand_a[31] != operand_b[31]) ? operand_a[31] : sum[31];

    // one right shifter, the operand reversed for left shifts
    function [31:0] reverse(input [31:0] value);
        integer i;
        for (i = 0; i < 32; i = i + 1)
            reverse[i] = value[31 - i];
    endfunction

    wire [31:0] shift_source = execute_shift_left ? reverse(operand_a) : operand_a;
    wire [32:0] shift_wide   = {execute_arith && !execute_shift_left && operand_a[31], shift_source};
    wire [32:0] shifted      = $signed(shift_wide) >>> operand_b[4:0];
    wire [31:0] shift_result = execute_shift_left ? reverse(shifted[31:0]) : shifted[31:0];
    wire        unused_shift = shifted[32];

    reg [31:0] alu_result;
    always @(*)
        case (execute_funct3)
            3'b000:          alu_result = sum[31:0];
            3'b010:          alu_result = {31'd0, less_signed};
            3'b011:          alu_result = {31'd0, less_unsigned};
            3'b100:          alu_result = operand_a ^ operand_b;
            3'b110:          alu_result = operand_a | operand_b;
            3'b111:          alu_result = operand_a & operand_b;
            default:         alu_result = shift_result;
        endcase

    assign execute_result = use_fixed ? fixed_value : alu_result;

    // branches and jumps
    wire condition = (execute_funct3[2] ? (execute_funct3[1] ? less_unsigned : less_signed) : equal)
                     ^ execute_funct3[0];
    wire jump_taken = execute_jal || execute_jalr || (execute_branch && condition);

    assign redirect        = execute_valid && jump_taken;
    assign redirect_target = execute_jalr ? {sum[31:1], 1'b0} : execute_target;

    wire jump_misaligned = jump_taken && redirect_target[1];

    // data access checks
    wire        memory_access = execute_load || execute_store;
    wire [31:0] address       = sum[31:0];
    wire        in_data_ram   = address[31:12] == 20'h00010;
    wire        in_io         = address[31:9] == 23'h000100;
    wire        data_misaligned = (execute_funct3[1:0] == 2'b01 && address[0])
                               || (execute_funct3[1:0] == 2'b10 && address[1:0] != 2'b00)
                               || (in_io && execute_funct3[1:0] != 2'b10);
    wire        access_fault  = !in_data_ram && !in_io;

    wire [2:0] execute_halt = execute_cause != HALT_NONE          ? execute_cause :
                              jump_misaligned                     ? HALT_JUMP_ALIGN :
                              memory_access && data_misaligned    ? HALT_DATA_ALIGN :
                              memory_access && access_fault       ? HALT_ACCESS : HALT_NONE;

    assign halt_now = execute_valid && execute_halt != HALT_NONE;

    // data port
    assign dmem_valid    = execute_valid && memory_access && execute_cause == HALT_NONE
                        && !data_misaligned && !access_fault;
    assign dmem_write    = execute_store;
    assign dmem_addr     = address;
    assign execute_stall = dmem_valid && !dmem_ready;

    reg [3:0]  store_strobe;
    reg [31:0] store_lanes;
    always @(*)
        case (execute_funct3[1:0])
            2'b00: begin
                store_strobe = 4'b0001 << address[1:0];
                store_lanes  = {4{store_value[7:0]}};
            end
            2'b01: begin
                store_strobe = address[1] ? 4'b1100 : 4'b0011;
                store_lanes  = {2{store_value[15:0]}};
            end
            default: begin
                store_strobe = 4'b1111;
                store_lanes  = store_value;
            end
        endcase

    assign dmem_wstrb = execute_store ? store_strobe : 4'b0000;
    assign dmem_wdata = store_lanes;

    // writeback
    reg  [31:0] writeback_pc;
    reg  [31:0] writeback_result;
    reg         writeback_load;
    reg  [2:0]  writeback_funct3;
    reg  [1:0]  writeback_offset;

    always @(posedge clk) begin
        writeback_pc     <= execute_pc;
        writeback_rd     <= execute_rd;
        writeback_result <= execute_result;
        writeback_load   <= execute_load;
        writeback_funct3 <= execute_funct3;
        writeback_offset <= address[1:0];
    end

    wire [31:0] load_word = dmem_rdata >> {writeback_offset, 3'b000};
    wire        load_sign = !writeback_funct3[2] &&
                            (writeback_funct3[0] ? load_word[15] : load_word[7]);

    reg [31:0] load_value;
    always @(*)
        case (writeback_funct3[1:0])
            2'b00:   load_value = {{24{load_sign}}, load_word[7:0]};
            2'b01:   load_value = {{16{load_sign}}, load_word[15:0]};
            default: load_value = load_word;
        endcase

    assign writeback_value = writeback_load ? load_value : writeback_result;

    assign retire_valid = writeback_valid;
    assign retire_pc    = writeback_pc;
    assign retire_rd    = writeback_rd;
    assign retire_wdata = writeback_rd != 5'd0 ? writeback_value : 32'd0;

    // pipeline state and halt, reset synchronously: rst_n is a flip-flop of the tile that
    // an asynchronous core_clk reset clears, so the core follows it at the next edge
    always @(posedge clk)
        if (!rst_n) begin
            decode_pc       <= 32'hFFFF_FFFC;
            decode_valid    <= 1'b0;
            execute_valid   <= 1'b0;
            writeback_valid <= 1'b0;
            halted          <= 1'b0;
            halt_cause      <= HALT_NONE;
            halt_pc         <= 32'd0;
        end else begin
            decode_pc       <= fetch_pc;
            decode_valid    <= !halted && !halt_now && (redirect || !decode_hold || decode_valid);
            writeback_valid <= execute_valid && !execute_stall && !halt_now;
            if (!execute_stall)
                execute_valid <= decode_valid && !load_use && !redirect && !halt_now;
            if (halt_now) begin
                halted     <= 1'b1;
                halt_cause <= execute_halt;
                halt_pc    <= execute_pc;
            end
        end

endmodule
