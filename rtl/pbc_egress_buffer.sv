// Egress output buffer
module pbc_egress_buffer (
  input  logic          clock,
  input  logic          reset_n,

  // beat reads in flight
  input  logic          reserve,
  output logic          space,

  // beat from the reorder SRAMs
  input  logic          beat_valid,
  input  logic [127:0]  beat_data,
  input  logic          beat_last,
  input  logic [3:0]    beat_bytes,
  input  logic          beat_user,
  input  logic [2:0]    beat_source,
  input  logic [2:0]    beat_output,

  // egress stream
  output logic [127:0]  m_axis_tdata,
  output logic [15:0]   m_axis_tkeep,
  output logic          m_axis_tlast,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic [2:0]    m_axis_tid,
  output logic [2:0]    m_axis_tdest,
  output logic          m_axis_tuser
);

  // A beat is counted from its read until it leaves the stream register. The reads see only
  // the registered count, so one beat a cycle needs four beats of storage: the stream
  // register and three entries.
  localparam int DEPTH = 3;
  localparam int BEAT_BITS = 140;

  // beats reserved or held
  logic [2:0] used;
  logic       transfer;

  assign transfer = m_axis_tvalid && m_axis_tready;
  assign space = used < 3'(DEPTH + 1);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      used <= '0;
    end else begin
      used <= used + 3'(reserve) - 3'(transfer);
    end
  end

  // skid entries
  logic [BEAT_BITS-1:0] entry [DEPTH];
  logic [1:0]           read_index;
  logic [1:0]           write_index;
  logic [1:0]           stored;
  logic [BEAT_BITS-1:0] incoming;
  logic                 output_free;
  logic                 push;
  logic                 pop;

  assign incoming = {beat_data, beat_last, beat_bytes, beat_user, beat_source, beat_output};
  assign output_free = !m_axis_tvalid || m_axis_tready;
  assign pop = output_free && stored != 2'd0;
  assign push = beat_valid && (stored != 2'd0 || !output_free);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int n = 0; n < DEPTH; n++) begin
        entry[n] <= '0;
      end
      read_index <= '0;
      write_index <= '0;
      stored <= '0;
    end else begin
      // An incoming beat is written even when it bypasses the entries, so that the entry
      // enables do not wait for tready. The write index moves only on a push.
      if (beat_valid) begin
        entry[write_index] <= incoming;
      end
      if (push) begin
        write_index <= write_index == 2'(DEPTH - 1) ? 2'd0 : write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index == 2'(DEPTH - 1) ? 2'd0 : read_index + 2'd1;
      end
      stored <= stored + 2'(push) - 2'(pop);
    end
  end

  // stream register
  logic [BEAT_BITS-1:0] head;
  logic [BEAT_BITS-1:0] next_beat;
  logic [127:0]         next_data;
  logic                 next_last;
  logic [3:0]           next_bytes;
  logic                 next_user;
  logic [2:0]           next_source;
  logic [2:0]           next_output;

  always_comb begin
    case (read_index)
      2'd1: head = entry[1];
      2'd2: head = entry[2];
      default: head = entry[0];
    endcase
  end

  assign next_beat = stored != 2'd0 ? head : incoming;
  assign {next_data, next_last, next_bytes, next_user, next_source, next_output} = next_beat;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tkeep <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_tid <= '0;
      m_axis_tdest <= '0;
      m_axis_tuser <= 1'b0;
    end else if (output_free) begin
      m_axis_tvalid <= stored != 2'd0 || beat_valid;
      m_axis_tdata <= next_data;
      m_axis_tkeep <= next_last && next_bytes != 4'd0 ? ~(16'hFFFF << next_bytes) : 16'hFFFF;
      m_axis_tlast <= next_last;
      m_axis_tid <= next_source;
      m_axis_tdest <= next_output;
      m_axis_tuser <= next_user;
    end
  end

endmodule
