// DFI read data path
module pbc_dfi_read (
  input  logic          clock,
  input  logic          reset_n,
  input  logic [3:0]    trddata_en,

  // column commands from the scheduler
  input  logic          issue_valid,
  input  logic          issue_write,
  input  logic [7:0]    issue_slot,
  input  logic          issue_header,

  // DFI read data
  output logic          dfi_rddata_en_p0,
  output logic          dfi_rddata_en_p1,
  input  logic [143:0]  dfi_rddata_w0,
  input  logic [143:0]  dfi_rddata_w1,
  input  logic          dfi_rddata_valid_w0,
  input  logic          dfi_rddata_valid_w1,

  // reorder port A
  output logic          reorder_write,
  output logic [8:0]    reorder_write_address,
  output logic [255:0]  reorder_write_data,

  // cell and header events
  output logic          cell_arrived_valid,
  output logic [7:0]    cell_arrived_slot,
  output logic          cell_arrived_error,
  output logic          header_valid,
  output logic [7:0]    header_slot,
  output logic          header_good,
  output logic [5:0]    header_cells,
  output logic [10:0]   header_bytes,
  output logic [2:0]    header_source,

  // error counts of this cycle's word
  output logic [2:0]    ecc_corrected_count,
  output logic [2:0]    ecc_uncorrectable_count
);

  // Reads issue at most every two cycles and leave the FIFO one cycle after their second
  // word, so 16 entries hold every read while the PHY returns the first word at most 21
  // cycles after the first rddata_en cycle. The scheduler cannot be held, so a slower PHY
  // needs more entries.
  localparam int OUTSTANDING = 16;
  localparam int POINTER_BITS = 4;
  localparam int HISTORY = 9;

  // read commands of the last cycles
  logic               read_issue;
  logic [HISTORY-1:0] read_history;

  assign read_issue = issue_valid && !issue_write;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_history <= '0;
    end else begin
      read_history <= {read_history[HISTORY-2:0], read_issue};
    end
  end

  // rddata_en in cycles i + 2 + TRDDATA_EN / 2 and the next
  logic [3:0] enable_delay;
  logic       enable_next;

  assign enable_delay = trddata_en >> 1;
  assign enable_next = read_history[enable_delay] || read_history[enable_delay + 4'd1];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      dfi_rddata_en_p0 <= 1'b0;
      dfi_rddata_en_p1 <= 1'b0;
    end else begin
      dfi_rddata_en_p0 <= enable_next;
      dfi_rddata_en_p1 <= enable_next;
    end
  end

  // outstanding reads in command order
  logic [7:0]              pending_slot [OUTSTANDING];
  logic                    pending_header [OUTSTANDING];
  logic [POINTER_BITS-1:0] push_pointer;
  logic [POINTER_BITS-1:0] pop_pointer;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int n = 0; n < OUTSTANDING; n++) begin
        pending_slot[n] <= '0;
        pending_header[n] <= 1'b0;
      end
      push_pointer <= '0;
    end else if (read_issue) begin
      pending_slot[push_pointer] <= issue_slot;
      pending_header[push_pointer] <= issue_header;
      push_pointer <= push_pointer + 1'b1;
    end
  end

  // capture at the block edge
  logic [287:0] captured_data;
  logic         captured_valid_w0;
  logic         captured_valid_w1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      captured_data <= '0;
      captured_valid_w0 <= 1'b0;
      captured_valid_w1 <= 1'b0;
    end else begin
      captured_data <= {dfi_rddata_w1, dfi_rddata_w0};
      captured_valid_w0 <= dfi_rddata_valid_w0;
      captured_valid_w1 <= dfi_rddata_valid_w1;
    end
  end

  // pair each word with the oldest read
  logic captured_word;
  logic second_word;

  // a word with no read outstanding is ignored
  // A read counts as outstanding from the cycle after its READ command has been on the DFI: the command leaves two
  // cycles after issue_valid, so read_history[2] counts it, and a word at the ports in that cycle is the first that
  // can be paired with it.
  logic [POINTER_BITS:0] outstanding;

  assign captured_word = captured_valid_w0 && captured_valid_w1 && outstanding != '0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {{POINTER_BITS{1'b0}}, read_history[2]} - {{POINTER_BITS{1'b0}}, captured_word && second_word};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      second_word <= 1'b0;
      pop_pointer <= '0;
    end else if (captured_word) begin
      second_word <= !second_word;
      if (second_word) begin
        pop_pointer <= pop_pointer + 1'b1;
      end
    end
  end

  // correct the four beats
  logic [255:0] corrected_data;
  logic [3:0]   beat_corrected;
  logic [3:0]   beat_uncorrectable;

  for (genvar index = 0; index < 4; index++) begin : gen_decode
    pbc_secded_decode u_decode (
      .beat(captured_data[72*index +: 72]),
      .data(corrected_data[64*index +: 64]),
      .corrected(beat_corrected[index]),
      .uncorrectable(beat_uncorrectable[index])
    );
  end

  // corrected word register
  logic       word_valid;
  logic       word_second;
  logic       word_header;
  logic [7:0] word_slot;
  logic [3:0] word_corrected;
  logic [3:0] word_uncorrectable;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
      word_second <= 1'b0;
      word_header <= 1'b0;
      word_slot <= '0;
      word_corrected <= '0;
      word_uncorrectable <= '0;
      reorder_write_data <= '0;
    end else begin
      word_valid <= captured_word;
      word_second <= second_word;
      word_header <= pending_header[pop_pointer];
      word_slot <= pending_slot[pop_pointer];
      word_corrected <= captured_word ? beat_corrected : 4'd0;
      word_uncorrectable <= captured_word ? beat_uncorrectable : 4'd0;
      reorder_write_data <= corrected_data;
    end
  end

  assign reorder_write = word_valid;
  assign reorder_write_address = {word_slot, word_second};

  // beat counts
  assign ecc_corrected_count = 3'(word_corrected[0]) + 3'(word_corrected[1])
                             + 3'(word_corrected[2]) + 3'(word_corrected[3]);
  assign ecc_uncorrectable_count = 3'(word_uncorrectable[0]) + 3'(word_uncorrectable[1])
                                 + 3'(word_uncorrectable[2]) + 3'(word_uncorrectable[3]);

  // data beat errors of the cell
  // The first two beats of a header cell are the buffer header, which is framed on its own.
  logic header_word;
  logic word_error;
  logic first_word_error;

  assign header_word = word_header && !word_second;
  assign word_error = (|word_uncorrectable[3:2]) || (!header_word && (|word_uncorrectable[1:0]));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_word_error <= 1'b0;
    end else if (word_valid && !word_second) begin
      first_word_error <= word_error;
    end
  end

  assign cell_arrived_valid = word_valid && word_second;
  assign cell_arrived_slot = word_slot;
  assign cell_arrived_error = first_word_error || word_error;

  // buffer header halves
  logic [1:0]  half_valid;
  logic [10:0] half_bytes [2];
  logic [2:0]  half_source [2];
  logic [5:0]  half_cells [2];
  logic        halves_agree;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_bytes[h] = reorder_write_data[64*h +: 11];
      half_source[h] = reorder_write_data[64*h + 11 +: 3];
      half_valid[h] = !word_uncorrectable[h]
                   && reorder_write_data[64*h + 24 +: 8] == 8'hA5
                   && half_bytes[h] != 11'd0
                   && half_bytes[h] <= 11'd2032;
      half_cells[h] = 6'((12'(half_bytes[h]) + 12'd79) >> 6);
    end
  end

  assign halves_agree = reorder_write_data[16:0] == reorder_write_data[80:64];

  // header register
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      header_valid <= 1'b0;
      header_slot <= '0;
      header_good <= 1'b0;
      header_cells <= '0;
      header_bytes <= '0;
      header_source <= '0;
    end else begin
      header_valid <= word_valid && header_word;
      header_slot <= word_slot;
      header_good <= (|half_valid) && (!(&half_valid) || halves_agree);
      header_cells <= half_valid[0] ? half_cells[0] : half_cells[1];
      header_bytes <= half_valid[0] ? half_bytes[0] : half_bytes[1];
      header_source <= half_valid[0] ? half_source[0] : half_source[1];
    end
  end

endmodule
