// Register port and registers
module pbc_registers (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         port_core_reset_n,
  input  logic         reg_clk,
  input  logic         reg_reset_n,

  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // control and timing
  output logic         enable,
  input  logic         init_done,
  output logic [5:0]   t_rcd,
  output logic [5:0]   t_rp,
  output logic [5:0]   t_ras,
  output logic [5:0]   t_rc,
  output logic [5:0]   t_rrd,
  output logic [5:0]   t_faw,
  output logic [5:0]   t_wr,
  output logic [5:0]   t_wtr,
  output logic [5:0]   t_rtp,
  output logic [7:0]   t_rfc,
  output logic [11:0]  t_refi,
  output logic [5:0]   t_mrd,
  output logic [15:0]  t_init,
  output logic [3:0]   tphy_wrlat,
  output logic [3:0]   trddata_en,
  output logic [18:0]  queue_limit,
  output logic [79:0]  credit_init,
  input  logic [87:0]  credit_count,

  // events
  input  logic         drop_full_event,
  input  logic         drop_oversize_event,
  input  logic         header_flush_event,
  input  logic [2:0]   ecc_corrected_count,
  input  logic [2:0]   ecc_uncorrectable_count
);

  // register map
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_QUEUE_LIMIT = 10'h003;
  localparam logic [9:0] ADDRESS_T_RCD = 10'h010;
  localparam logic [9:0] ADDRESS_T_RP = 10'h011;
  localparam logic [9:0] ADDRESS_T_RAS = 10'h012;
  localparam logic [9:0] ADDRESS_T_RC = 10'h013;
  localparam logic [9:0] ADDRESS_T_RRD = 10'h014;
  localparam logic [9:0] ADDRESS_T_FAW = 10'h015;
  localparam logic [9:0] ADDRESS_T_WR = 10'h016;
  localparam logic [9:0] ADDRESS_T_WTR = 10'h017;
  localparam logic [9:0] ADDRESS_T_RTP = 10'h018;
  localparam logic [9:0] ADDRESS_T_RFC = 10'h019;
  localparam logic [9:0] ADDRESS_T_REFI = 10'h01A;
  localparam logic [9:0] ADDRESS_T_MRD = 10'h01B;
  localparam logic [9:0] ADDRESS_T_INIT = 10'h01C;
  localparam logic [9:0] ADDRESS_TPHY_WRLAT = 10'h01D;
  localparam logic [9:0] ADDRESS_TRDDATA_EN = 10'h01E;
  localparam logic [9:0] ADDRESS_DROP_FULL = 10'h030;
  localparam logic [9:0] ADDRESS_DROP_OVERSIZE = 10'h031;
  localparam logic [9:0] ADDRESS_ECC_CORRECTED = 10'h032;
  localparam logic [9:0] ADDRESS_ECC_UNCORRECTABLE = 10'h033;
  localparam logic [9:0] ADDRESS_HEADER_FLUSH = 10'h034;
  localparam logic [31:0] BLOCK_ID = 32'h5042_4341;

  // reg_clk side: port registers
  logic        request_held;
  logic        write_held;
  logic [9:0]  address_held;
  logic [31:0] write_data_held;

  always_ff @(posedge reg_clk or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      request_held <= 1'b0;
    end else begin
      request_held <= reg_req;
    end
  end

  // access fields have no reset
  // A reset on reg_clk may come while core_clk captures them, so they only ever follow the port.
  always_ff @(posedge reg_clk) begin
    write_held <= reg_write;
    address_held <= reg_addr;
    write_data_held <= reg_wdata;
  end

  // core side: request crossing
  logic request_synced;
  logic acknowledge;
  logic access_pending;
  logic access_write;
  logic [9:0] access_address;
  logic [31:0] access_data;
  logic [31:0] read_value;
  logic [31:0] read_held;

  pbc_sync u_request_sync (
    .clock(core_clk),
    .reset_n(port_core_reset_n),
    .data_in(request_held),
    .data_out(request_synced)
  );

  // capture the held access once the request is seen
  // Address, data and direction are stable on reg_clk while the request is high, so they are taken without a synchronizer.
  logic access_start;

  assign access_start = request_synced && !acknowledge && !access_pending;

  always_ff @(posedge core_clk or negedge port_core_reset_n) begin
    if (!port_core_reset_n) begin
      access_pending <= 1'b0;
      access_write <= 1'b0;
      access_address <= 10'd0;
      access_data <= 32'd0;
    end else begin
      access_pending <= access_start;
      if (access_start) begin
        access_write <= write_held;
        access_address <= address_held;
        access_data <= write_data_held;
      end
    end
  end

  // acknowledge and read data
  always_ff @(posedge core_clk or negedge port_core_reset_n) begin
    if (!port_core_reset_n) begin
      acknowledge <= 1'b0;
      read_held <= 32'd0;
    end else if (access_pending) begin
      acknowledge <= 1'b1;
      read_held <= access_write ? 32'd0 : read_value;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  // reg_clk side: acknowledge crossing
  logic acknowledge_synced;

  pbc_sync u_acknowledge_sync (
    .clock(reg_clk),
    .reset_n(reg_reset_n),
    .data_in(acknowledge),
    .data_out(acknowledge_synced)
  );

  // read data is stable while the acknowledge is high
  always_ff @(posedge reg_clk or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= acknowledge_synced;
      reg_rdata <= acknowledge_synced ? read_held : 32'd0;
    end
  end

  // write decode
  logic write_access;
  logic timing_writable;

  assign write_access = access_pending && access_write;
  assign timing_writable = !enable;

  // refused writes
  logic refuse_control;
  logic refuse_limit;
  logic refuse_timing;
  logic refuse_wrlat;
  logic refuse_rddata_en;
  logic refuse_credit;
  logic refuse_refresh;
  logic refuse_width;
  logic is_timing;
  logic is_credit;
  logic refused_now;

  assign is_timing = access_address >= ADDRESS_T_RCD && access_address <= ADDRESS_TRDDATA_EN;
  assign is_credit = access_address[9:3] == 7'b0000100;
  assign refuse_control = access_data[31:1] != 31'd0 || (enable && !access_data[0]);
  assign refuse_limit = access_data[31:0] < 32'd320 || access_data[31:0] > 32'd262144;
  assign refuse_timing = !timing_writable;
  assign refuse_wrlat = !access_data[0] || access_data[31:4] != 28'd0;
  assign refuse_rddata_en = access_data[0] || access_data[3:1] == 3'd0 || access_data[31:4] != 28'd0;
  always_comb begin
    case (access_address)
      ADDRESS_T_RFC: refuse_width = access_data[31:8] != 24'd0;
      ADDRESS_T_INIT: refuse_width = access_data[31:16] != 16'd0;
      default: refuse_width = access_data[31:6] != 26'd0;
    endcase
  end

  assign refuse_refresh = access_data[31:0] < 32'd100 || access_data[31:12] != 20'd0;
  assign refuse_credit = !timing_writable || access_data[31:0] < 32'd32 || access_data[31:10] != 22'd0;

  always_comb begin
    refused_now = 1'b0;
    if (write_access) begin
      if (access_address == ADDRESS_CONTROL) begin
        refused_now = refuse_control;
      end else if (access_address == ADDRESS_QUEUE_LIMIT) begin
        refused_now = refuse_limit;
      end else if (access_address == ADDRESS_TPHY_WRLAT) begin
        refused_now = refuse_timing || refuse_wrlat;
      end else if (access_address == ADDRESS_TRDDATA_EN) begin
        refused_now = refuse_timing || refuse_rddata_en;
      end else if (access_address == ADDRESS_T_REFI) begin
        refused_now = refuse_timing || refuse_refresh;
      end else if (is_timing) begin
        refused_now = refuse_timing || refuse_width;
      end else if (is_credit) begin
        refused_now = refuse_credit;
      end
    end
  end

  // control and status
  logic refused;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      enable <= 1'b0;
      refused <= 1'b0;
    end else begin
      if (write_access && access_address == ADDRESS_CONTROL && access_data[0] && !refused_now) begin
        enable <= 1'b1;
      end
      if (refused_now) begin
        refused <= 1'b1;
      end else if (write_access && access_address == ADDRESS_STATUS) begin
        refused <= 1'b0;
      end
    end
  end

  // queue limit
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      queue_limit <= 19'd262144;
    end else if (write_access && access_address == ADDRESS_QUEUE_LIMIT && !refused_now) begin
      queue_limit <= access_data[18:0];
    end
  end

  // DDR2 and DFI timing
  logic timing_write;

  assign timing_write = write_access && is_timing && !refused_now;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      t_rcd <= 6'd4;
      t_rp <= 6'd4;
      t_ras <= 6'd10;
      t_rc <= 6'd14;
      t_rrd <= 6'd2;
      t_faw <= 6'd10;
      t_wr <= 6'd4;
      t_wtr <= 6'd2;
      t_rtp <= 6'd2;
      t_rfc <= 8'd32;
      t_refi <= 12'd1950;
      t_mrd <= 6'd2;
      t_init <= 16'd50000;
      tphy_wrlat <= 4'd3;
      trddata_en <= 4'd4;
    end else if (timing_write) begin
      case (access_address)
        ADDRESS_T_RCD: t_rcd <= access_data[5:0];
        ADDRESS_T_RP: t_rp <= access_data[5:0];
        ADDRESS_T_RAS: t_ras <= access_data[5:0];
        ADDRESS_T_RC: t_rc <= access_data[5:0];
        ADDRESS_T_RRD: t_rrd <= access_data[5:0];
        ADDRESS_T_FAW: t_faw <= access_data[5:0];
        ADDRESS_T_WR: t_wr <= access_data[5:0];
        ADDRESS_T_WTR: t_wtr <= access_data[5:0];
        ADDRESS_T_RTP: t_rtp <= access_data[5:0];
        ADDRESS_T_RFC: t_rfc <= access_data[7:0];
        ADDRESS_T_REFI: t_refi <= access_data[11:0];
        ADDRESS_T_MRD: t_mrd <= access_data[5:0];
        ADDRESS_T_INIT: t_init <= access_data[15:0];
        ADDRESS_TPHY_WRLAT: tphy_wrlat <= access_data[3:0];
        ADDRESS_TRDDATA_EN: trddata_en <= access_data[3:0];
        default: ;
      endcase
    end
  end

  // initial credits
  for (genvar output_index = 0; output_index < 8; output_index++) begin : gen_credit
    always_ff @(posedge core_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        credit_init[10*output_index +: 10] <= 10'd32;
      end else if (write_access && is_credit && access_address[2:0] == output_index && !refused_now) begin
        credit_init[10*output_index +: 10] <= access_data[9:0];
      end
    end
  end

  // event counters
  logic [31:0] drop_full_total;
  logic [31:0] drop_oversize_total;
  logic [31:0] ecc_corrected_total;
  logic [31:0] ecc_uncorrectable_total;
  logic [31:0] header_flush_total;

  pbc_counter u_drop_full (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .clear(write_access && access_address == ADDRESS_DROP_FULL),
    .increment({2'd0, drop_full_event}),
    .count(drop_full_total)
  );

  pbc_counter u_drop_oversize (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .clear(write_access && access_address == ADDRESS_DROP_OVERSIZE),
    .increment({2'd0, drop_oversize_event}),
    .count(drop_oversize_total)
  );

  pbc_counter u_ecc_corrected (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .clear(write_access && access_address == ADDRESS_ECC_CORRECTED),
    .increment(ecc_corrected_count),
    .count(ecc_corrected_total)
  );

  pbc_counter u_ecc_uncorrectable (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .clear(write_access && access_address == ADDRESS_ECC_UNCORRECTABLE),
    .increment(ecc_uncorrectable_count),
    .count(ecc_uncorrectable_total)
  );

  pbc_counter u_header_flush (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .clear(write_access && access_address == ADDRESS_HEADER_FLUSH),
    .increment({2'd0, header_flush_event}),
    .count(header_flush_total)
  );

  // read multiplexer
  always_comb begin
    read_value = 32'd0;
    case (access_address)
      ADDRESS_ID: read_value = BLOCK_ID;
      ADDRESS_CONTROL: read_value = {31'd0, enable};
      ADDRESS_STATUS: read_value = {30'd0, refused, init_done};
      ADDRESS_QUEUE_LIMIT: read_value = {13'd0, queue_limit};
      ADDRESS_T_RCD: read_value = {26'd0, t_rcd};
      ADDRESS_T_RP: read_value = {26'd0, t_rp};
      ADDRESS_T_RAS: read_value = {26'd0, t_ras};
      ADDRESS_T_RC: read_value = {26'd0, t_rc};
      ADDRESS_T_RRD: read_value = {26'd0, t_rrd};
      ADDRESS_T_FAW: read_value = {26'd0, t_faw};
      ADDRESS_T_WR: read_value = {26'd0, t_wr};
      ADDRESS_T_WTR: read_value = {26'd0, t_wtr};
      ADDRESS_T_RTP: read_value = {26'd0, t_rtp};
      ADDRESS_T_RFC: read_value = {24'd0, t_rfc};
      ADDRESS_T_REFI: read_value = {20'd0, t_refi};
      ADDRESS_T_MRD: read_value = {26'd0, t_mrd};
      ADDRESS_T_INIT: read_value = {16'd0, t_init};
      ADDRESS_TPHY_WRLAT: read_value = {28'd0, tphy_wrlat};
      ADDRESS_TRDDATA_EN: read_value = {28'd0, trddata_en};
      ADDRESS_DROP_FULL: read_value = drop_full_total;
      ADDRESS_DROP_OVERSIZE: read_value = drop_oversize_total;
      ADDRESS_ECC_CORRECTED: read_value = ecc_corrected_total;
      ADDRESS_ECC_UNCORRECTABLE: read_value = ecc_uncorrectable_total;
      ADDRESS_HEADER_FLUSH: read_value = header_flush_total;
      default: begin
        if (is_credit) begin
          read_value = {22'd0, credit_init[10*access_address[2:0] +: 10]};
        end else if (access_address[9:3] == 7'b0001000) begin
          read_value = {21'd0, credit_count[11*access_address[2:0] +: 11]};
        end
      end
    endcase
  end

endmodule
