// DDR2 initialization
module pbc_ddr2_init (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        enable,
  input  logic [5:0]  t_rp,
  input  logic [7:0]  t_rfc,
  input  logic [5:0]  t_mrd,
  input  logic [15:0] t_init,

  // PHY handshake
  output logic        dfi_init_start,
  input  logic        dfi_init_complete,

  // command into the command pipe
  output logic        command_valid,
  output logic [2:0]  command_code,
  output logic [2:0]  command_bank,
  output logic [13:0] command_address,
  output logic        clock_enable,
  output logic        init_done
);

  // DDR2 commands as {ras_n, cas_n, we_n}
  localparam logic [2:0] COMMAND_PRECHARGE = 3'b010;
  localparam logic [2:0] COMMAND_REFRESH = 3'b001;
  localparam logic [2:0] COMMAND_MODE = 3'b000;

  // mode register values
  localparam logic [13:0] MODE_DLL_RESET = 14'h0743;
  localparam logic [13:0] MODE_NORMAL = 14'h0643;
  localparam logic [13:0] EXTENDED_NORMAL = 14'h0004;
  localparam logic [13:0] EXTENDED_OCD_DEFAULT = 14'h0384;
  localparam logic [13:0] PRECHARGE_ALL_ADDRESS = 14'h0400;

  // steps
  localparam logic [3:0] STEP_IDLE = 4'd0;
  localparam logic [3:0] STEP_PHY = 4'd1;
  localparam logic [3:0] STEP_CKE_LOW = 4'd2;
  localparam logic [3:0] STEP_NOP = 4'd3;
  localparam logic [3:0] STEP_EMR2 = 4'd4;
  localparam logic [3:0] STEP_EMR3 = 4'd5;
  localparam logic [3:0] STEP_EMR1 = 4'd6;
  localparam logic [3:0] STEP_MR_DLL = 4'd7;
  localparam logic [3:0] STEP_PRECHARGE = 4'd8;
  localparam logic [3:0] STEP_REFRESH_FIRST = 4'd9;
  localparam logic [3:0] STEP_REFRESH_SECOND = 4'd10;
  localparam logic [3:0] STEP_MR = 4'd11;
  localparam logic [3:0] STEP_OCD_DEFAULT = 4'd12;
  localparam logic [3:0] STEP_OCD_EXIT = 4'd13;
  localparam logic [3:0] STEP_LAST_WAIT = 4'd14;
  localparam logic [3:0] STEP_DONE = 4'd15;

  // waits in cycles less one, DRAM clocks rounded up to whole cycles
  logic [15:0] hold_init;
  logic [5:0]  hold_precharge;
  logic [7:0]  hold_refresh;
  logic [5:0]  hold_mode;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      hold_init <= '0;
      hold_precharge <= '0;
      hold_refresh <= '0;
      hold_mode <= '0;
    end else begin
      hold_init <= (t_init == 16'd0) ? 16'd0 : (t_init - 16'd1) >> 1;
      hold_precharge <= t_rp >> 1;
      hold_refresh <= (t_rfc == 8'd0) ? 8'd0 : (t_rfc - 8'd1) >> 1;
      hold_mode <= (t_mrd == 6'd0) ? 6'd0 : (t_mrd - 6'd1) >> 1;
    end
  end

  // init_done follows the last command through the command pipe
  logic [5:0] hold_last;

  assign hold_last = (hold_mode > 6'd3) ? hold_mode : 6'd3;

  // 200 clocks after the DLL reset
  localparam logic [6:0] HOLD_DLL = 7'd99;

  // 100 clocks of NOP after CKE rises
  localparam logic [15:0] HOLD_NOP = 16'd49;

  logic [3:0]  step;
  logic [15:0] wait_count;
  logic [6:0]  dll_count;
  logic        complete;
  logic        wait_done;

  assign wait_done = wait_count == 16'd0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      step <= STEP_IDLE;
      wait_count <= '0;
      dll_count <= '0;
      complete <= 1'b0;
      dfi_init_start <= 1'b0;
      command_valid <= 1'b0;
      command_code <= '0;
      command_bank <= '0;
      command_address <= '0;
      clock_enable <= 1'b0;
      init_done <= 1'b0;
    end else begin
      complete <= dfi_init_complete;
      command_valid <= 1'b0;
      if (wait_count != 16'd0) begin
        wait_count <= wait_count - 16'd1;
      end
      if (dll_count != 7'd0) begin
        dll_count <= dll_count - 7'd1;
      end

      case (step)
        STEP_IDLE: begin
          if (enable) begin
            dfi_init_start <= 1'b1;
            step <= STEP_PHY;
          end
        end

        // wait for the PHY, then hold CKE low
        STEP_PHY: begin
          if (complete) begin
            dfi_init_start <= 1'b0;
            wait_count <= hold_init;
            step <= STEP_CKE_LOW;
          end
        end
        STEP_CKE_LOW: begin
          if (wait_done) begin
            clock_enable <= 1'b1;
            wait_count <= HOLD_NOP;
            step <= STEP_NOP;
          end
        end

        // precharge all after the NOPs
        STEP_NOP: begin
          if (wait_done) begin
            command_valid <= 1'b1;
            command_code <= COMMAND_PRECHARGE;
            command_bank <= 3'd0;
            command_address <= PRECHARGE_ALL_ADDRESS;
            wait_count <= {10'd0, hold_precharge};
            step <= STEP_EMR2;
          end
        end

        // extended mode registers, then mode register with DLL reset
        STEP_EMR2: begin
          if (wait_done) begin
            command_valid <= 1'b1;
            command_code <= COMMAND_MODE;
            command_bank <= 3'd2;
            command_address <= 14'h0000;
            wait_count <= {10'd0, hold_mode};
            step <= STEP_EMR3;
          end
        end
        STEP_EMR3: begin
          if (wait_done) begin
            command_valid <= 1'b1;
            command_code <= COMMAND_MODE;
            command_bank <= 3'd3;
            command_address <= 14'h0000;
            wait_count <= {10'd0, hold_mode};
            step <= STEP_EMR1;
          end
        end
        STEP_EMR1: begin
          if (wait_done) begin
            command_valid <= 1'b1;
            command_code <= COMMAND_MODE;
            command_bank <= 3'd1;
            command_address <= EXTENDED_NORMAL;
            wait_count <= {10'd0, hold_mode};
            step <= STEP_MR_DLL;
          end
        end
        STEP_MR_DLL: begin
          if (wait_done) begin
            command_valid <= 1'b1;
            command_code <= COMMAND_MODE;
            command_bank <= 3'd0;
            command_address <= MODE_DLL_RESET;
            wait_count <= {10'd0, hold_mode};
            dll_count <= HOLD_DLL;
            step <= STEP_PRECHARGE;
          end
        end

        // precharge all and two refreshes
        STEP_PRECHARGE: begin
          if (wait_done) begin
            command_valid <= 1'b1;
            command_code <= COMMAND_PRECHARGE;
            command_bank <= 3'd0;
            command_address <= PRECHARGE_ALL_ADDRESS;
            wait_count <= {10'd0, hold_precharge};
            step <= STEP_REFRESH_FIRST;
          end
        end
        STEP_REFRESH_FIRST: begin
          if (wait_done) begin
            command_valid <= 1'b1;
            command_code <= COMMAND_REFRESH;
            command_bank <= 3'd0;
            command_address <= 14'h0000;
            wait_count <= {8'd0, hold_refresh};
            step <= STEP_REFRESH_SECOND;
          end
        end
        STEP_REFRESH_SECOND: begin
          if (wait_done) begin
            command_valid <= 1'b1;
            command_code <= COMMAND_REFRESH;
            command_bank <= 3'd0;
            command_address <= 14'h0000;
            wait_count <= {8'd0, hold_refresh};
            step <= STEP_MR;
          end
        end

        // mode register without DLL reset
        STEP_MR: begin
          if (wait_done) begin
            command_valid <= 1'b1;
            command_code <= COMMAND_MODE;
            command_bank <= 3'd0;
            command_address <= MODE_NORMAL;
            wait_count <= {10'd0, hold_mode};
            step <= STEP_OCD_DEFAULT;
          end
        end

        // OCD default and exit once the DLL has locked
        STEP_OCD_DEFAULT: begin
          if (wait_done & (dll_count == 7'd0)) begin
            command_valid <= 1'b1;
            command_code <= COMMAND_MODE;
            command_bank <= 3'd1;
            command_address <= EXTENDED_OCD_DEFAULT;
            wait_count <= {10'd0, hold_mode};
            step <= STEP_OCD_EXIT;
          end
        end
        STEP_OCD_EXIT: begin
          if (wait_done) begin
            command_valid <= 1'b1;
            command_code <= COMMAND_MODE;
            command_bank <= 3'd1;
            command_address <= EXTENDED_NORMAL;
            wait_count <= {10'd0, hold_last};
            step <= STEP_LAST_WAIT;
          end
        end
        STEP_LAST_WAIT: begin
          if (wait_done) begin
            init_done <= 1'b1;
            step <= STEP_DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
