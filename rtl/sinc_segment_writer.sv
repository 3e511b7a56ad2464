// Ingest of segments into the four record banks.
module sinc_segment_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         running,
  input  logic [7:0]   cfg_segments,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic [127:0] in_data,
  input  logic [7:0]   in_tag,
  input  logic [3:0]   bank_release,
  output logic [3:0]   bank_write,
  output logic [7:0]   bank_write_address,
  output logic [127:0] bank_write_data,
  output logic [3:0]   bank_full,
  output logic [31:0]  bank_segment,
  output logic [31:0]  bank_tag,
  output logic [7:0]   bank_state,
  output logic         framing_error
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;

  logic       ready_held;
  logic       seeking;
  logic [7:0] beat;
  logic [7:0] segment;
  logic [1:0] state [4];

  logic       accept;
  logic       take;
  logic [1:0] bank;

  logic       write_valid;
  logic [1:0] write_bank;
  logic       write_last;

  logic       seeking_next;
  logic [7:0] beat_next;
  logic [7:0] segment_next;
  logic [1:0] state_next [4];
  logic       ready_next;

  // BEAT ACCEPTANCE
  assign in_ready = ready_held && rst_n;
  assign accept = in_valid && in_ready;
  assign take = accept && !(seeking && !in_first);
  assign bank = segment[1:0];

  // NEXT STATE
  always_comb begin
    seeking_next = seeking;
    beat_next = beat;
    segment_next = segment;
    for (int k = 0; k < 4; k++) begin
      state_next[k] = state[k];
      if (bank_release[k] && state[k] == FULL) begin
        state_next[k] = FREE;
      end
    end

    if (write_valid && write_last) begin
      state_next[write_bank] = FULL;
    end

    if (take) begin
      seeking_next = 1'b0;
      beat_next = beat + 8'd1;
      if (beat == 8'd0) begin
        state_next[bank] = FILLING;
      end
      if (beat == 8'd255) begin
        segment_next = segment + 8'd1;
      end
    end

    if (!running) begin
      seeking_next = 1'b1;
      beat_next = '0;
      segment_next = '0;
      for (int k = 0; k < 4; k++) begin
        state_next[k] = FREE;
      end
    end
  end

  // Ready for the next beat: mid-segment, or a free bank for a segment that
  // is still inside the record.
  always_comb begin
    if (!running) begin
      ready_next = 1'b0;
    end else if (beat_next != 8'd0) begin
      ready_next = 1'b1;
    end else begin
      ready_next = (segment_next < cfg_segments) && (state_next[segment_next[1:0]] == FREE);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_held <= 1'b0;
      seeking <= 1'b1;
      beat <= '0;
      segment <= '0;
      for (int k = 0; k < 4; k++) begin
        state[k] <= FREE;
      end
    end else begin
      ready_held <= ready_next;
      seeking <= seeking_next;
      beat <= beat_next;
      segment <= segment_next;
      for (int k = 0; k < 4; k++) begin
        state[k] <= state_next[k];
      end
    end
  end

  // BANK CONTENTS
  always_ff @(posedge clk) begin
    if (take && beat == 8'd0) begin
      bank_segment[8*bank +: 8] <= segment;
      bank_tag[8*bank +: 8] <= in_tag;
    end
  end

  // FRAMING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
    end else begin
      framing_error <= take && !seeking
                    && ((beat != 8'd0 && in_first) || (beat == 8'd0 && !in_first));
    end
  end

  // WRITE PORT
  // The beat is written one cycle after it is taken, and the bank turns
  // full on the edge that writes its last word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_bank <= '0;
      write_last <= 1'b0;
    end else begin
      write_valid <= take;
      write_bank <= bank;
      write_last <= (beat == 8'd255);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      bank_write_address <= beat;
      bank_write_data <= in_data;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bank_write[k] = write_valid && (write_bank == 2'(k));
      bank_full[k] = (state[k] == FULL);
      bank_state[2*k +: 2] = state[k];
    end
  end

endmodule
