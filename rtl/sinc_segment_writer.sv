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

  logic         ingest_valid;
  logic         ingest_first;
  logic [7:0]   ingest_tag;
  logic [127:0] ingest_data;

  logic       ready_held;
  logic       seeking;
  logic [7:0] beat;
  logic [7:0] segment;
  logic [3:0][1:0] state;

  logic       take;
  logic [1:0] bank;

  logic       seeking_next;
  logic [7:0] beat_next;
  logic [7:0] segment_next;
  logic [3:0][1:0] state_next;
  logic [1:0] bank_after;
  logic       advance;
  logic [3:0] free_next;
  logic       segment_open;
  logic       segment_after_open;
  logic       open_now;
  logic       open_after;
  logic       ready_next;

  // INGEST REGISTER
  // Every port path ends here, so the counting below starts from flops. A
  // beat taken while the core is stopped is dropped at this register.
  // in_ready falls with the core reset, since clk_core can stop in reset,
  // while the data register loads from ready_held alone and ingest_valid
  // drops the beat.
  assign in_ready = ready_held && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingest_valid <= 1'b0;
    end else begin
      ingest_valid <= in_valid && ready_held && running;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && ready_held) begin
      ingest_first <= in_first;
      ingest_tag <= in_tag;
      ingest_data <= in_data;
    end
  end

  assign take = ingest_valid && !(seeking && !ingest_first);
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

    if (take) begin
      seeking_next = 1'b0;
      beat_next = beat + 8'd1;
      if (beat == 8'd0) begin
        state_next[bank] = FILLING;
      end
      if (beat == 8'd255) begin
        state_next[bank] = FULL;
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

  // READY
  // The beat on the port in this cycle is not known until the next edge, so
  // while in_ready is high the position after it must be open as well. The
  // terms are split on take so that the counter compares run beside it.
  assign advance = take && (beat == 8'd255);
  assign bank_after = bank + 2'd1;
  assign segment_open = (segment < cfg_segments);
  assign segment_after_open = ({1'b0, segment} + 9'd1 < {1'b0, cfg_segments});

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      free_next[k] = (state_next[k] == FREE);
    end

    if (advance) begin
      open_now = segment_after_open && free_next[bank_after];
    end else if (take) begin
      open_now = 1'b1;
    end else begin
      open_now = (beat != 8'd0) || (segment_open && free_next[bank]);
    end

    if (take) begin
      open_after = (beat != 8'd254) || (segment_after_open && free_next[bank_after]);
    end else begin
      open_after = seeking
                || (beat != 8'd255)
                || (segment_after_open && free_next[bank_after]);
    end

    ready_next = running && open_now && (!ready_held || open_after);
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
    for (int k = 0; k < 4; k++) begin
      if (take && beat == 8'd0 && bank == 2'(k)) begin
        bank_segment[8*k +: 8] <= segment;
        bank_tag[8*k +: 8] <= ingest_tag;
      end
    end
  end

  // FRAMING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
    end else begin
      framing_error <= take && !seeking
                    && ((beat != 8'd0 && ingest_first) || (beat == 8'd0 && !ingest_first));
    end
  end

  // WRITE PORT
  // The beat is written from the ingest register, and the bank turns full on
  // the edge that writes its last word.
  assign bank_write_address = beat;
  assign bank_write_data = ingest_data;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bank_write[k] = take && (bank == 2'(k));
      bank_full[k] = (state[k] == FULL);
      bank_state[2*k +: 2] = state[k];
    end
  end

endmodule
