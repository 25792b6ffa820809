// Instruction decoder of the decode stage.
module wg_cpu_decode (
  input  logic [31:0] inst,

  output logic [4:0]  rs1,
  output logic [4:0]  rs2,
  output logic [4:0]  rs3,
  output logic [4:0]  rd,
  output logic        use_rs1,
  output logic        use_rs2,
  output logic        use_rs3,
  output logic        write_main,     // writes rd through the main port
  output logic        write_second,   // writes rd through the second port
  output logic [31:0] imm,

  output logic        is_branch,
  output logic        is_jal,
  output logic        is_jalr,
  output logic        is_load,
  output logic        is_store,
  output logic        is_csr,
  output logic        is_fma,
  output logic        is_trig,
  output logic        is_div,
  output logic        is_ecall,
  output logic        is_ebreak,
  output logic        is_mret,
  output logic        is_wfi,
  output logic        illegal,

  output logic [3:0]  alu_fn,         // {alternate, funct3}
  output logic        alu_imm,        // second ALU operand is the immediate
  output logic [1:0]  alu_a_sel,      // 0 rs1, 1 pc, 2 zero
  output logic [2:0]  funct3,

  output logic [4:0]  fma_op,
  output logic        use_rm,         // funct3 is a rounding mode
  output logic [1:0]  trig_op,
  output logic        div_sqrt,

  output logic [11:0] csr_addr,
  output logic        csr_write,      // the access writes the CSR
  output logic        csr_fp,         // fflags, frm or fcsr
  output logic        csr_frm         // writes frm or fcsr
);

  // OPCODES
  localparam logic [6:0] OP_LUI    = 7'b0110111;
  localparam logic [6:0] OP_AUIPC  = 7'b0010111;
  localparam logic [6:0] OP_JAL    = 7'b1101111;
  localparam logic [6:0] OP_JALR   = 7'b1100111;
  localparam logic [6:0] OP_BRANCH = 7'b1100011;
  localparam logic [6:0] OP_LOAD   = 7'b0000011;
  localparam logic [6:0] OP_STORE  = 7'b0100011;
  localparam logic [6:0] OP_IMM    = 7'b0010011;
  localparam logic [6:0] OP_REG    = 7'b0110011;
  localparam logic [6:0] OP_FENCE  = 7'b0001111;
  localparam logic [6:0] OP_SYSTEM = 7'b1110011;
  localparam logic [6:0] OP_FP     = 7'b1010011;
  localparam logic [6:0] OP_FMADD  = 7'b1000011;
  localparam logic [6:0] OP_FMSUB  = 7'b1000111;
  localparam logic [6:0] OP_FNMSUB = 7'b1001011;
  localparam logic [6:0] OP_FNMADD = 7'b1001111;
  localparam logic [6:0] OP_CUSTOM = 7'b0001011;

  logic [6:0] opcode;
  logic [6:0] funct7;
  logic       rm_bad;
  logic       csr_known;
  logic       csr_read_only;

  assign opcode   = inst[6:0];
  assign funct7   = inst[31:25];
  assign funct3   = inst[14:12];
  assign rs1      = inst[19:15];
  assign rs2      = inst[24:20];
  assign rs3      = inst[31:27];
  assign rd       = inst[11:7];
  assign csr_addr = inst[31:20];

  // Static modes 5 and 6 are reserved. Mode 7 is checked against frm in execute.
  assign rm_bad = (funct3 == 3'd5) | (funct3 == 3'd6);

  // CSR ADDRESSES
  always_comb begin
    case (csr_addr)
      12'h001, 12'h002, 12'h003,
      12'h300, 12'h301, 12'h304, 12'h305,
      12'h340, 12'h341, 12'h342, 12'h343, 12'h344,
      12'hB00, 12'hB80, 12'hB02, 12'hB82,
      12'hC00, 12'hC80, 12'hC02, 12'hC82,
      12'hF11, 12'hF12, 12'hF13, 12'hF14: csr_known = 1'b1;
      default:                            csr_known = 1'b0;
    endcase
  end

  assign csr_read_only = (csr_addr[11:10] == 2'b11);
  assign csr_write     = funct3[1] ? (rs1 != 5'd0) : 1'b1;
  assign csr_fp        = (csr_addr == 12'h001) | (csr_addr == 12'h002) | (csr_addr == 12'h003);
  assign csr_frm       = is_csr & csr_write & ((csr_addr == 12'h002) | (csr_addr == 12'h003));

  // IMMEDIATE
  always_comb begin
    case (opcode)
      OP_LUI, OP_AUIPC: imm = {inst[31:12], 12'd0};
      OP_JAL:           imm = {{12{inst[31]}}, inst[19:12], inst[20], inst[30:21], 1'b0};
      OP_BRANCH:        imm = {{20{inst[31]}}, inst[7], inst[30:25], inst[11:8], 1'b0};
      OP_STORE:         imm = {{21{inst[31]}}, inst[30:25], inst[11:7]};
      default:          imm = {{21{inst[31]}}, inst[30:20]};
    endcase
  end

  // CLASSES
  always_comb begin
    is_branch  = 1'b0;
    is_jal     = 1'b0;
    is_jalr    = 1'b0;
    is_load    = 1'b0;
    is_store   = 1'b0;
    is_csr     = 1'b0;
    is_fma     = 1'b0;
    is_trig    = 1'b0;
    is_div     = 1'b0;
    is_ecall   = 1'b0;
    is_ebreak  = 1'b0;
    is_mret    = 1'b0;
    is_wfi     = 1'b0;
    illegal    = 1'b0;
    use_rs1    = 1'b0;
    use_rs2    = 1'b0;
    use_rs3    = 1'b0;
    write_main = 1'b0;
    write_second = 1'b0;
    alu_fn     = 4'd0;
    alu_imm    = 1'b0;
    alu_a_sel  = 2'd0;
    fma_op     = 5'd0;
    use_rm     = 1'b0;
    trig_op    = funct3[1:0];
    div_sqrt   = 1'b0;

    case (opcode)
      OP_LUI: begin
        write_main = 1'b1;
        alu_imm    = 1'b1;
        alu_a_sel  = 2'd2;
      end

      OP_AUIPC: begin
        write_main = 1'b1;
        alu_imm    = 1'b1;
        alu_a_sel  = 2'd1;
      end

      OP_JAL: begin
        is_jal     = 1'b1;
        write_main = 1'b1;
      end

      OP_JALR: begin
        is_jalr    = 1'b1;
        use_rs1    = 1'b1;
        write_main = 1'b1;
        illegal    = (funct3 != 3'd0);
      end

      OP_BRANCH: begin
        is_branch = 1'b1;
        use_rs1   = 1'b1;
        use_rs2   = 1'b1;
        illegal   = (funct3 == 3'd2) | (funct3 == 3'd3);
      end

      OP_LOAD: begin
        is_load    = 1'b1;
        use_rs1    = 1'b1;
        write_main = 1'b1;
        illegal    = (funct3 == 3'd3) | (funct3 == 3'd6) | (funct3 == 3'd7);
      end

      OP_STORE: begin
        is_store = 1'b1;
        use_rs1  = 1'b1;
        use_rs2  = 1'b1;
        illegal  = (funct3 > 3'd2);
      end

      OP_IMM: begin
        use_rs1    = 1'b1;
        write_main = 1'b1;
        alu_imm    = 1'b1;
        alu_fn     = {(funct3 == 3'd5) & inst[30], funct3};
        if (funct3 == 3'd1) begin
          illegal = (funct7 != 7'd0);
        end else if (funct3 == 3'd5) begin
          illegal = (funct7 != 7'd0) & (funct7 != 7'b0100000);
        end
      end

      OP_REG: begin
        use_rs1    = 1'b1;
        use_rs2    = 1'b1;
        write_main = 1'b1;
        alu_fn     = {inst[30], funct3};
        illegal    = !((funct7 == 7'd0)
                    | ((funct7 == 7'b0100000) & ((funct3 == 3'd0) | (funct3 == 3'd5))));
      end

      OP_FENCE: begin
        illegal = (funct3 != 3'd0);
      end

      OP_SYSTEM: begin
        if (funct3 == 3'd0) begin
          case (inst)
            32'h00000073: is_ecall  = 1'b1;
            32'h00100073: is_ebreak = 1'b1;
            32'h30200073: is_mret   = 1'b1;
            32'h10500073: is_wfi    = 1'b1;
            default:      illegal   = 1'b1;
          endcase
        end else begin
          is_csr     = 1'b1;
          use_rs1    = !funct3[2];
          write_main = 1'b1;
          illegal    = (funct3 == 3'd4) | !csr_known | (csr_read_only & csr_write);
        end
      end

      OP_FMADD, OP_FMSUB, OP_FNMSUB, OP_FNMADD: begin
        is_fma     = 1'b1;
        use_rs1    = 1'b1;
        use_rs2    = 1'b1;
        use_rs3    = 1'b1;
        write_main = 1'b1;
        use_rm     = 1'b1;
        fma_op     = 5'd3 + 5'(opcode[3:2]);
        illegal    = (inst[26:25] != 2'd0) | rm_bad;
      end

      OP_FP: begin
        use_rs1 = 1'b1;
        illegal = (inst[26:25] != 2'd0);
        case (funct7[6:2])
          5'b00000, 5'b00001, 5'b00010: begin
            is_fma     = 1'b1;
            use_rs2    = 1'b1;
            write_main = 1'b1;
            use_rm     = 1'b1;
            fma_op     = 5'(funct7[3:2]);
            illegal    = illegal | rm_bad;
          end
          5'b00011: begin
            is_div       = 1'b1;
            use_rs2      = 1'b1;
            write_second = 1'b1;
            use_rm       = 1'b1;
            illegal      = illegal | rm_bad;
          end
          5'b01011: begin
            is_div       = 1'b1;
            div_sqrt     = 1'b1;
            write_second = 1'b1;
            use_rm       = 1'b1;
            illegal      = illegal | rm_bad | (rs2 != 5'd0);
          end
          5'b00100: begin
            is_fma     = 1'b1;
            use_rs2    = 1'b1;
            write_main = 1'b1;
            fma_op     = 5'd13 + 5'(funct3[1:0]);
            illegal    = illegal | (funct3 > 3'd2);
          end
          5'b00101: begin
            is_fma     = 1'b1;
            use_rs2    = 1'b1;
            write_main = 1'b1;
            fma_op     = 5'd8 + 5'(funct3[0]);
            illegal    = illegal | (funct3 > 3'd1);
          end
          5'b10100: begin
            is_fma     = 1'b1;
            use_rs2    = 1'b1;
            write_main = 1'b1;
            fma_op     = 5'd12 - 5'(funct3[1:0]);
            illegal    = illegal | (funct3 > 3'd2);
          end
          5'b11100: begin
            is_fma     = 1'b1;
            write_main = 1'b1;
            fma_op     = 5'd16;
            illegal    = illegal | (funct3 != 3'd1) | (rs2 != 5'd0);
          end
          5'b11000: begin
            is_fma     = 1'b1;
            write_main = 1'b1;
            use_rm     = 1'b1;
            fma_op     = 5'd17 + 5'(rs2[0]);
            illegal    = illegal | rm_bad | (rs2[4:1] != 4'd0);
          end
          5'b11010: begin
            is_fma     = 1'b1;
            write_main = 1'b1;
            use_rm     = 1'b1;
            fma_op     = 5'd19 + 5'(rs2[0]);
            illegal    = illegal | rm_bad | (rs2[4:1] != 4'd0);
          end
          default: begin
            illegal = 1'b1;
          end
        endcase
      end

      OP_CUSTOM: begin
        is_trig      = 1'b1;
        use_rs1      = 1'b1;
        write_second = 1'b1;
        illegal      = (funct7 != 7'd0) | (rs2 != 5'd0) | (funct3 > 3'd2);
      end

      default: begin
        illegal = 1'b1;
      end
    endcase

    if (inst[1:0] != 2'b11) begin
      illegal = 1'b1;
    end

    if (rd == 5'd0) begin
      write_main   = 1'b0;
      write_second = 1'b0;
    end
  end

endmodule
