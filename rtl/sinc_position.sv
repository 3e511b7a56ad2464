// Lane positions, issue control and record bank read addressing.
module sinc_position #(
  parameter int TAPS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run_start,
  input  logic        run_stop,
  input  logic [5:0]  cfg_factor,
  input  logic [19:0] cfg_start_sample,
  input  logic [4:0]  cfg_start_numerator,
  input  logic [7:0]  cfg_segments,
  input  logic [23:0] cfg_points,
  input  logic [19:0] cfg_trig_sample,
  input  logic        cfg_trig_enable,
  input  logic        cfg_kset,
  input  logic        core_rate,
  input  logic [3:0]  bank_full,
  input  logic [31:0] bank_segment,
  input  logic [31:0] bank_tag,
  input  logic        stage_pop,
  output logic        running,
  output logic        run_done,
  output logic [3:0]  bank_release,
  output logic [3:0]  bank_read,
  output logic [31:0] bank_read_address,
  output logic [31:0] kernel_read_address,
  output logic [1:0]  fill_write,
  output logic [3:0]  fill_bank,
  output logic [31:0] fill_word,
  output logic        extract_valid,
  output logic [3:0]  extract_offset,
  output logic [5:0]  extract_spread,
  output logic        extract_low_slot,
  output logic [1:0]  extract_use,
  output logic [31:0] extract_word,
  output logic        group_valid,
  output logic [3:0]  group_mark,
  output logic [7:0]  group_tag
);

  localparam int LOW_OFFSET = TAPS / 2 - 1;   // lowest tap below n
  localparam int HIGH_OFFSET = TAPS - 1 - LOW_OFFSET;  // highest tap above n
  localparam int CREDITS = 16;                // core-side stage entries
  localparam int DELAY = 8;                   // issue to group_valid
  localparam int STEP_BITS = 18;
  localparam int FRACTION_BITS = 16;

  // RUN CONTROL
  logic        preparing;
  logic        dividing;
  logic        loading;
  logic        settling;
  logic        active;
  logic [4:0]  divide_count;
  logic        stopping;
  logic [23:0] groups_left;
  logic        groups_pending;
  logic [7:0]  segments;                      // local copy for the issue path
  logic [5:0]  factor;
  logic [4:0]  credits;
  logic        issue;
  logic        seeking;
  logic [DELAY:1] valid_pipe;

  // START VALUES
  logic [5:0]  divide_remainder [5];          // lanes 0 to 3, step 4
  logic [STEP_BITS-1:0] divide_quotient [5];
  logic [20:0] lane_base [4];

  // POSITIONS
  logic [20:0] sample [4];                    // bit 20 is set once past 2^20 and stays set
  logic [15:0] fraction [4];
  logic [4:0]  remainder [4];
  logic [3:0]  remainder_carry;
  logic [21:0] low_tap;                       // lane 0 lowest tap, two's complement, bits 21:20 = 01 once past
  logic [20:0] high_tap;                      // lane 3 highest tap, bit 20 sticky
  logic [1:0]  step_whole;
  logic [1:0]  step_whole_plus;
  logic [7:0]  step_low;                      // fraction step in two bytes
  logic [8:0]  step_low_plus;                 // step_low + 1
  logic [7:0]  step_high;
  logic [8:0]  step_high_plus;                // step_high + 1
  logic [4:0]  step_remainder;
  logic [5:0]  wrap_remainder;                // step_remainder - L, modulo 64
  logic [5:0]  wrap_threshold;                // L - step_remainder

  // START DIVIDERS
  // Five restoring dividers give one quotient bit a cycle, for the step 2^18 / L
  // and for 2^16 (r0 + i) / L of each lane. The lane dividers need two bits
  // fewer than the step, so they first spend two cycles reducing r0 + i below L,
  // and each reduction moves the lane's start up one sample.
  localparam int REDUCE_STEPS = STEP_BITS - FRACTION_BITS;

  logic [6:0] divide_trial [5];
  logic [6:0] reduce_trial [4];
  logic       reducing;

  assign reducing = divide_count < 5'(REDUCE_STEPS);

  always_comb begin
    for (int unit = 0; unit < 5; unit++) begin
      divide_trial[unit] = {divide_remainder[unit], 1'b0} - {1'b0, factor};
    end
    for (int lane = 0; lane < 4; lane++) begin
      reduce_trial[lane] = {1'b0, divide_remainder[lane]} - {1'b0, factor};
    end
  end

  always_ff @(posedge clk) begin
    if (preparing) begin
      for (int lane = 0; lane < 4; lane++) begin
        divide_remainder[lane] <= {1'b0, cfg_start_numerator} + 6'(lane);
      end
      divide_remainder[4] <= 6'd1;
    end else if (dividing) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (reducing) begin
          if (!reduce_trial[lane][6]) begin
            divide_remainder[lane] <= reduce_trial[lane][5:0];
          end
        end else begin
          if (!divide_trial[lane][6]) begin
            divide_remainder[lane] <= divide_trial[lane][5:0];
          end else begin
            divide_remainder[lane] <= {divide_remainder[lane][4:0], 1'b0};
          end
          divide_quotient[lane] <= {divide_quotient[lane][STEP_BITS-2:0], ~divide_trial[lane][6]};
        end
      end
      if (!divide_trial[4][6]) begin
        divide_remainder[4] <= divide_trial[4][5:0];
      end else begin
        divide_remainder[4] <= {divide_remainder[4][4:0], 1'b0};
      end
      divide_quotient[4] <= {divide_quotient[4][STEP_BITS-2:0], ~divide_trial[4][6]};
    end
  end

  always_ff @(posedge clk) begin
    if (preparing) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_base[lane] <= {1'b0, cfg_start_sample};
      end
    end else if (dividing && reducing) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (!reduce_trial[lane][6]) begin
          lane_base[lane] <= lane_base[lane] + 21'd1;
        end
      end
    end
  end

  // POSITION ADD
  // Each lane keeps the fraction of the next group one step ahead, and the
  // carry out of the step that made it in fraction_carry, so the whole-sample
  // part only selects between two sums with a registered bit. The ahead
  // fraction is held as two bytes and the carry between them (F = 256 (H + P)
  // + L), so that the loop is one byte add wide. A step wraps past 2^16 when
  // the high byte overflows, corrected by the change of H = 255 with P set,
  // which stands for a wrap that is still pending.
  logic [7:0]  ahead_low [4];
  logic [7:0]  ahead_high [4];
  logic [3:0]  ahead_pending;
  logic [8:0]  byte_low_sum [4];
  logic [8:0]  byte_high_sum [4];
  logic [3:0]  wrap_now;
  logic [3:0]  wrap_next;
  logic [3:0]  ahead_carry;
  logic [15:0] ahead_fraction [4];
  logic [3:0]  fraction_carry;
  logic [3:0]  remainder_carry_next;          // c' of the group after this one
  logic [20:0] sample_plain [4];
  logic [20:0] sample_plus [4];
  logic [20:0] sample_sum [4];
  logic [21:0] low_plain;
  logic [21:0] low_plus;
  logic [21:0] low_sum;
  logic [20:0] high_plain;
  logic [20:0] high_plus;
  logic [20:0] high_sum;
  logic        low_negative;
  logic        low_past;
  logic        high_past;

  assign low_negative = low_tap[21];
  assign low_past = !low_tap[21] && low_tap[20];
  assign high_past = high_tap[20];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      byte_low_sum[lane] = {1'b0, ahead_low[lane]} + (remainder_carry_next[lane] ? step_low_plus : {1'b0, step_low});
      byte_high_sum[lane] = {1'b0, ahead_high[lane]} + (ahead_pending[lane] ? step_high_plus : {1'b0, step_high});
      wrap_now[lane] = ahead_pending[lane] && ahead_high[lane] == 8'hff;
      wrap_next[lane] = byte_low_sum[lane][8] && byte_high_sum[lane][7:0] == 8'hff;
      ahead_carry[lane] = wrap_now[lane] ? byte_high_sum[lane][8] && wrap_next[lane] : byte_high_sum[lane][8] || wrap_next[lane];
      ahead_fraction[lane] = {ahead_high[lane] + 8'(ahead_pending[lane]), ahead_low[lane]};
      sample_plain[lane] = {1'b0, sample[lane][19:0]} + 21'(step_whole);
      sample_plus[lane] = {1'b0, sample[lane][19:0]} + 21'(step_whole_plus);
      sample_sum[lane] = fraction_carry[lane] ? sample_plus[lane] : sample_plain[lane];
    end

    low_plain = low_tap + 22'(step_whole);
    low_plus = low_tap + 22'(step_whole_plus);
    low_sum = fraction_carry[0] ? low_plus : low_plain;
    if (low_past) begin
      low_sum[21:20] = 2'b01;
    end

    high_plain = {1'b0, high_tap[19:0]} + 21'(step_whole);
    high_plus = {1'b0, high_tap[19:0]} + 21'(step_whole_plus);
    high_sum = fraction_carry[3] ? high_plus : high_plain;
    high_sum[20] = high_sum[20] | high_past;
  end

  // REMAINDER
  // The remainder carries c and c' of this group and the next are registered,
  // because they depend only on the remainder.
  logic [5:0] remainder_plain [4];
  logic [5:0] remainder_wrapped [4];
  logic [4:0] remainder_next [4];
  logic [5:0] remainder_after_plain [4];
  logic [5:0] remainder_after_wrapped [4];
  logic [4:0] remainder_after [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      remainder_plain[lane] = {1'b0, remainder[lane]} + {1'b0, step_remainder};
      remainder_wrapped[lane] = {1'b0, remainder[lane]} + wrap_remainder;
      remainder_next[lane] = remainder_carry[lane] ? remainder_wrapped[lane][4:0] : remainder_plain[lane][4:0];
      remainder_after_plain[lane] = {1'b0, remainder_next[lane]} + {1'b0, step_remainder};
      remainder_after_wrapped[lane] = {1'b0, remainder_next[lane]} + wrap_remainder;
      remainder_after[lane] = remainder_carry_next[lane] ? remainder_after_wrapped[lane][4:0] : remainder_after_plain[lane][4:0];
    end
  end

  logic [5:0] start_carry_sum [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      start_carry_sum[lane] = divide_remainder[lane] + divide_remainder[4];
    end
  end

  // The position registers load only at the start and on issue. They sit behind
  // a clock gate, so that issue drives one enable pin instead of a select on
  // every position flop.
  logic position_clk;

  sinc_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (issue || loading),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (loading) begin
      for (int lane = 0; lane < 4; lane++) begin
        sample[lane] <= lane_base[lane];
        fraction[lane] <= divide_quotient[lane][FRACTION_BITS-1:0];
        remainder[lane] <= divide_remainder[lane][4:0];
        remainder_carry[lane] <= start_carry_sum[lane] >= factor;
      end
      low_tap <= {1'b0, lane_base[0]} - 22'(LOW_OFFSET);
      high_tap <= lane_base[3] + 21'(HIGH_OFFSET);
      step_whole <= divide_quotient[4][17:16];
      step_whole_plus <= divide_quotient[4][17:16] + 2'd1;
      step_low <= divide_quotient[4][7:0];
      step_low_plus <= {1'b0, divide_quotient[4][7:0]} + 9'd1;
      step_high <= divide_quotient[4][15:8];
      step_high_plus <= {1'b0, divide_quotient[4][15:8]} + 9'd1;
      step_remainder <= divide_remainder[4][4:0];
      wrap_remainder <= divide_remainder[4] - factor;
      wrap_threshold <= factor - divide_remainder[4];
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        sample[lane] <= {sample[lane][20] | sample_sum[lane][20], sample_sum[lane][19:0]};
        fraction[lane] <= ahead_fraction[lane];
        remainder[lane] <= remainder_next[lane];
        remainder_carry[lane] <= remainder_carry_next[lane];
      end
      low_tap <= low_sum;
      high_tap <= high_sum;
    end
  end

  // The lookahead registers start from the loaded position and step once in
  // the cycle after the load. For that step remainder_carry_next holds the
  // carry c of the first group.
  always_ff @(posedge clk) begin
    if (loading) begin
      for (int lane = 0; lane < 4; lane++) begin
        ahead_low[lane] <= divide_quotient[lane][7:0];
        ahead_high[lane] <= divide_quotient[lane][15:8];
        ahead_pending[lane] <= 1'b0;
        remainder_carry_next[lane] <= start_carry_sum[lane] >= factor;
      end
    end else if (settling) begin
      for (int lane = 0; lane < 4; lane++) begin
        ahead_low[lane] <= byte_low_sum[lane][7:0];
        ahead_high[lane] <= byte_high_sum[lane][7:0];
        ahead_pending[lane] <= byte_low_sum[lane][8];
        fraction_carry[lane] <= ahead_carry[lane];
        remainder_carry_next[lane] <= {1'b0, remainder_next[lane]} >= wrap_threshold;
      end
    end else if (issue) begin
      for (int lane = 0; lane < 4; lane++) begin
        ahead_low[lane] <= byte_low_sum[lane][7:0];
        ahead_high[lane] <= byte_high_sum[lane][7:0];
        ahead_pending[lane] <= byte_low_sum[lane][8];
        fraction_carry[lane] <= ahead_carry[lane];
        remainder_carry_next[lane] <= {1'b0, remainder_after[lane]} >= wrap_threshold;
      end
    end
  end

  // TAP SPAN
  // The group's taps lie in the words of its lowest and highest tap, which are
  // equal or adjacent, so the word parity names the window slot.
  logic [15:0] low_word;
  logic [15:0] high_word;
  logic [1:0]  low_bank;
  logic [1:0]  high_bank;
  logic        two_words;
  logic        seam;
  logic        low_in_record;
  logic        high_in_record;
  logic        low_bank_ready;
  logic        high_bank_ready;
  logic        low_slot;
  logic        high_slot;

  assign low_word = low_tap[19:4];
  assign high_word = high_tap[19:4];
  assign low_bank = low_tap[13:12];
  assign high_bank = high_tap[13:12];
  assign two_words = low_tap[4] ^ high_tap[4];
  assign seam = two_words && (low_tap[11:4] == 8'hff);
  assign low_slot = low_tap[4];
  assign high_slot = ~low_tap[4];

  // SEGMENT FLAGS
  // Record bounds and bank readiness are registered a cycle ahead, for the
  // segment of each end tap and for the segment after it, because one issue
  // moves a tap by at most one segment. A change of segment bit 0 then picks
  // the flag, which keeps the bank compare out of the issue path. A bank that
  // holds a tap of the waiting group is never released, and a bank that fills
  // is seen one cycle late, so a flag one cycle old is safe.
  logic [7:0] low_segment;
  logic [7:0] high_segment;
  logic [7:0] low_segment_next;
  logic [7:0] high_segment_next;
  logic [1:0] low_record_flags;               // bit 0 this segment, bit 1 the next
  logic [1:0] high_record_flags;
  logic [1:0] low_ready_flags;
  logic [1:0] high_ready_flags;
  logic       low_flag_parity;
  logic       high_flag_parity;
  logic       low_moved;
  logic       high_moved;

  assign low_segment = low_tap[19:12];
  assign high_segment = high_tap[19:12];
  assign low_segment_next = low_segment + 8'd1;
  assign high_segment_next = high_segment + 8'd1;

  always_ff @(posedge clk) begin
    low_flag_parity <= low_tap[12];
    high_flag_parity <= high_tap[12];
    low_record_flags[0] <= !low_negative && !low_past && (low_segment < segments);
    low_record_flags[1] <= low_negative || (!low_past && low_segment != 8'hff && low_segment_next < segments);
    high_record_flags[0] <= !high_past && (high_segment < segments);
    high_record_flags[1] <= !high_past && high_segment != 8'hff && high_segment_next < segments;
    low_ready_flags[0] <= bank_full[low_segment[1:0]] && (bank_segment[8*low_segment[1:0] +: 8] == low_segment);
    low_ready_flags[1] <= bank_full[low_segment_next[1:0]] && (bank_segment[8*low_segment_next[1:0] +: 8] == low_segment_next);
    high_ready_flags[0] <= bank_full[high_segment[1:0]] && (bank_segment[8*high_segment[1:0] +: 8] == high_segment);
    high_ready_flags[1] <= bank_full[high_segment_next[1:0]] && (bank_segment[8*high_segment_next[1:0] +: 8] == high_segment_next);
  end

  assign low_moved = low_tap[12] ^ low_flag_parity;
  assign high_moved = high_tap[12] ^ high_flag_parity;
  assign low_in_record = low_record_flags[low_moved];
  assign high_in_record = two_words && high_record_flags[high_moved];
  assign low_bank_ready = low_ready_flags[low_moved];
  assign high_bank_ready = high_ready_flags[high_moved];

  // READ CHOICE
  // A slot counts as fresh for a word only when it was loaded at most two
  // cycles ago. In two cycles at most two groups issue and the span moves up by
  // at most one word, so a fresh slot can only hold the wanted word or the word
  // two below it, and bit 1 of the word index tells them apart.
  logic [1:0] slot_mark;                      // bit 1 of the word last loaded
  logic [1:0] slot_new;                       // loaded by the reads of the previous cycle
  logic [1:0] slot_recent;                    // loaded by the reads of one of the two previous cycles
  logic       low_fresh;
  logic       high_fresh;
  logic       low_older;
  logic       read_low;
  logic       read_high;
  logic       words_ready;
  logic       credit_available;

  assign low_fresh = slot_recent[low_slot] && (slot_mark[low_slot] == low_tap[5]);
  assign high_fresh = slot_recent[high_slot] && (slot_mark[high_slot] == high_tap[5]);
  assign low_older = !low_fresh || (high_fresh && !slot_new[low_slot] && slot_new[high_slot]);

  always_comb begin
    read_low = 1'b0;
    read_high = 1'b0;
    if (seeking) begin
      if (seam) begin
        read_low = low_in_record && low_bank_ready;
        read_high = high_in_record && high_bank_ready;
      end else if (two_words) begin
        read_low = low_in_record && low_bank_ready && low_older;
        read_high = high_in_record && high_bank_ready && !low_older;
      end else begin
        read_low = low_in_record && low_bank_ready;
      end
    end
  end

  // Two words in one bank need one of them fresh, because the other is read
  // now. Words outside the record are never read.
  always_comb begin
    if (seam) begin
      words_ready = (!low_in_record || low_bank_ready) && (!high_in_record || high_bank_ready);
    end else if (two_words) begin
      words_ready = !low_in_record || (low_bank_ready && (low_fresh || high_fresh));
    end else begin
      words_ready = !low_in_record || low_bank_ready;
    end
  end

  assign issue = seeking && credit_available && words_ready;

  logic [1:0] slot_load;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_load[slot] = (read_low && low_slot == 1'(slot)) || (read_high && high_slot == 1'(slot));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || preparing) begin
      slot_new <= 2'b00;
      slot_recent <= 2'b00;
    end else begin
      slot_new <= slot_load;
      slot_recent <= slot_load | slot_new;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (read_low && low_slot == 1'(slot)) begin
        slot_mark[slot] <= low_tap[5];
      end else if (read_high && high_slot == 1'(slot)) begin
        slot_mark[slot] <= high_tap[5];
      end
    end
  end

  // BANK READS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read <= 4'b0000;
      fill_write <= 2'b00;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_read[bank] <= (read_low && low_bank == 2'(bank)) || (read_high && high_bank == 2'(bank));
      end
      for (int slot = 0; slot < 2; slot++) begin
        fill_write[slot] <= (read_low && low_slot == 1'(slot)) || (read_high && high_slot == 1'(slot));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (read_high && high_bank == 2'(bank)) begin
        bank_read_address[8*bank +: 8] <= high_tap[11:4];
      end else if (read_low && low_bank == 2'(bank)) begin
        bank_read_address[8*bank +: 8] <= low_tap[11:4];
      end
    end
    for (int slot = 0; slot < 2; slot++) begin
      if (read_high && high_slot == 1'(slot)) begin
        fill_bank[2*slot +: 2] <= high_bank;
        fill_word[16*slot +: 16] <= high_word;
      end else if (read_low && low_slot == 1'(slot)) begin
        fill_bank[2*slot +: 2] <= low_bank;
        fill_word[16*slot +: 16] <= low_word;
      end
    end
  end

  // BANK RELEASE
  // A full bank is released once the lowest tap of the next group lies past its
  // last sample. The pulse is held off for a cycle so that the writer can clear
  // bank_full before the condition is seen again.
  logic [3:0] bank_passed;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_passed[bank] = low_past || (!low_negative && (low_tap[19:12] > bank_segment[8*bank +: 8]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_release <= 4'b0000;
    end else begin
      bank_release <= {4{active}} & bank_full & bank_passed & ~bank_release;
    end
  end

  // EXTRACTION CONTROL
  // Lane i starts n_i - n_0 samples above lane 0, which is at most two.
  logic [1:0] lane_spread [1:3];

  always_comb begin
    for (int lane = 1; lane < 4; lane++) begin
      lane_spread[lane] = sample[lane][1:0] - sample[0][1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extract_valid <= 1'b0;
    end else begin
      extract_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    extract_low_slot <= low_slot;
    extract_offset <= low_tap[3:0];
    for (int lane = 1; lane < 4; lane++) begin
      extract_spread[2*lane-2 +: 2] <= lane_spread[lane];
    end
    extract_use <= {high_in_record, low_in_record};
    extract_word <= {high_word, low_word};
  end

  // KERNEL ADDRESSES
  // The kernel SRAM is read in cycle 3, so that its output register is the
  // coefficient register of cycle 4.
  logic [31:0] kernel_address_stage1;
  logic [31:0] kernel_address_stage2;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      kernel_address_stage1[8*lane +: 8] <= {core_rate, cfg_kset, fraction[lane][15:10]};
    end
    kernel_address_stage2 <= kernel_address_stage1;
    kernel_read_address <= kernel_address_stage2;
  end

  // TRIGGER AND TAG
  logic [3:0] trigger_hit;
  logic       tag_in_record;
  logic [7:0] tag_issue;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      trigger_hit[lane] = cfg_trig_enable && (sample[lane] == {1'b0, cfg_trig_sample}) && (fraction[lane] == 16'd0);
    end
  end

  assign tag_in_record = !sample[0][20] && (sample[0][19:12] < segments);
  assign tag_issue = tag_in_record ? bank_tag[8*sample[0][13:12] +: 8] : 8'd0;

  logic [3:0] mark_pipe [DELAY];
  logic [7:0] tag_pipe [DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[DELAY-1:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    mark_pipe[0] <= trigger_hit;
    tag_pipe[0] <= tag_issue;
    for (int stage = 1; stage < DELAY; stage++) begin
      mark_pipe[stage] <= mark_pipe[stage-1];
      tag_pipe[stage] <= tag_pipe[stage-1];
    end
  end

  assign group_valid = valid_pipe[DELAY];
  assign group_mark = mark_pipe[DELAY-1] & {4{group_valid}};
  assign group_tag = tag_pipe[DELAY-1] & {8{group_valid}};

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 5'(CREDITS);
      credit_available <= 1'b1;
    end else if (issue && !stage_pop) begin
      credits <= credits - 5'd1;
      credit_available <= credits != 5'd1;
    end else if (stage_pop && !issue) begin
      credits <= credits + 5'd1;
      credit_available <= 1'b1;
    end
  end

  // RUN STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      preparing <= 1'b0;
      dividing <= 1'b0;
      loading <= 1'b0;
      settling <= 1'b0;
      active <= 1'b0;
      seeking <= 1'b0;
      stopping <= 1'b0;
      groups_pending <= 1'b0;
      run_done <= 1'b0;
      divide_count <= 5'd0;
    end else begin
      run_done <= 1'b0;
      preparing <= run_start && !running;
      loading <= dividing && divide_count == 5'(STEP_BITS - 1);
      settling <= loading;
      if (running && run_stop) begin
        stopping <= 1'b1;
        seeking <= 1'b0;
      end
      if (run_start && !running) begin
        running <= 1'b1;
        stopping <= 1'b0;
      end
      if (preparing) begin
        dividing <= 1'b1;
        divide_count <= 5'd0;
        groups_pending <= 1'b1;
      end
      if (dividing) begin
        divide_count <= divide_count + 5'd1;
        if (divide_count == 5'(STEP_BITS - 1)) begin
          dividing <= 1'b0;
        end
      end
      if (loading) begin
        active <= 1'b1;
      end
      if (settling) begin
        seeking <= !stopping && !run_stop;
      end
      if (issue && groups_left == 24'd1) begin
        groups_pending <= 1'b0;
        seeking <= 1'b0;
      end
      if (active && !settling && (stopping || !groups_pending) && valid_pipe == '0) begin
        active <= 1'b0;
        running <= 1'b0;
        run_done <= !groups_pending;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (preparing) begin
      groups_left <= cfg_points;
      segments <= cfg_segments;
      factor <= cfg_factor;
    end else if (issue) begin
      groups_left <= groups_left - 24'd1;
    end
  end

endmodule
