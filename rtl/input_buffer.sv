// Read-data input of the engine. R1 takes each rd_* beat next to the pins, with a skid entry so that rd_tready
// can be a register, and sends refill beats to the interval cache and payload beats towards the two-beat byte
// window. Tag and keep are checked in the cycle after each transfer, wherever the beat then waits, against a
// response state that the checks keep themselves. A payload beat goes straight into the window when the 64-beat
// buffer is empty and the window has room, and otherwise through the buffer, whose read data register is its
// last stage.
module input_buffer (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          test_enable,
  input  logic          rd_tvalid,
  output logic          rd_tready,
  input  logic [511:0]  rd_tdata,
  input  logic [63:0]   rd_tkeep,
  input  logic          rd_tlast,
  input  logic [7:0]    rd_tid,
  output logic          refill_valid,
  input  logic          refill_ready,
  output logic [511:0]  refill_data,
  output logic          refill_last,
  output logic [4:0]    refill_slot,
  output logic          refill_drop,
  output logic          refill_check_valid,
  output logic [4:0]    refill_check_slot,
  output logic          refill_check_queued,
  input  logic          refill_check_fail,
  output logic          payload_done,
  output logic          tag_error,
  output logic          keep_error,
  output logic [1023:0] window,
  output logic [1:0]    window_valid,
  input  logic          window_advance,
  output logic          idle
);

  localparam int BEAT_BITS = 512 + 64 + 1 + 8;

  logic [BEAT_BITS-1:0] pin_beat;
  logic [BEAT_BITS-1:0] input_beat;
  logic [BEAT_BITS-1:0] skid_beat;
  logic                 input_valid;
  logic                 skid_valid;
  logic                 accept;
  logic                 input_drain;
  logic                 load_input;
  logic                 load_skid;
  logic                 skid_valid_next;
  logic                 input_gated_clk;
  logic                 skid_gated_clk;
  logic [511:0]         input_data;
  logic [63:0]          input_keep;
  logic                 input_last;
  logic [7:0]           input_tid;
  logic                 input_refill;
  logic                 input_payload;
  logic                 payload_drain;
  logic                 refill_drain;
  logic                 check_valid;
  logic                 check_queued;
  logic [7:0]           check_tid;
  logic                 check_last;
  logic [63:0]          check_keep;
  logic                 input_drop;
  logic                 skid_drop;
  logic                 in_response;
  logic [6:0]           payload_count;
  logic [63:0]          keep_starts;
  logic                 keep_bad;
  logic                 tag_bad;
  logic [6:0]           buffer_count;
  logic [5:0]           write_pointer;
  logic [5:0]           read_pointer;
  logic                 read_valid;
  logic                 buffer_empty;
  logic [511:0]         read_data;
  logic                 buffer_read;
  logic                 buffer_write;
  logic [1:0]           window_count;
  logic [1:0]           kept_count;
  logic                 window_room;
  logic                 feed_from_buffer;
  logic                 feed_from_input;
  logic                 feed;
  logic [511:0]         feed_data;
  logic                 load_low;
  logic                 load_high;
  logic [511:0]         window_low;
  logic [511:0]         window_high;
  logic                 low_gated_clk;
  logic                 high_gated_clk;

  // R1 and skid
  assign pin_beat = {rd_tid, rd_tlast, rd_tkeep, rd_tdata};
  assign accept = rd_tvalid & rd_tready;
  assign load_input = ~input_valid | input_drain;
  assign load_skid = accept & ~load_input;
  assign skid_valid_next = load_input ? 1'b0 : (skid_valid | accept);

  clock_gate input_gate (
    .clk        (clk),
    .enable     (load_input & (skid_valid | accept)),
    .test_enable(test_enable),
    .gated_clk  (input_gated_clk)
  );

  clock_gate skid_gate (
    .clk        (clk),
    .enable     (load_skid),
    .test_enable(test_enable),
    .gated_clk  (skid_gated_clk)
  );

  always_ff @(posedge input_gated_clk) begin
    input_beat <= skid_valid ? skid_beat : pin_beat;
  end

  always_ff @(posedge skid_gated_clk) begin
    skid_beat <= pin_beat;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      skid_valid <= 1'b0;
      rd_tready <= 1'b0;
    end else begin
      input_valid <= load_input ? (skid_valid | accept) : input_valid;
      skid_valid <= skid_valid_next;
      rd_tready <= ~skid_valid_next;
    end
  end

  assign {input_tid, input_last, input_keep, input_data} = input_beat;
  assign input_refill = input_valid & input_tid[7];
  assign input_payload = input_valid & ~input_tid[7];

  // refill beats
  assign refill_valid = input_refill;
  assign refill_data = input_data;
  assign refill_last = input_last;
  assign refill_slot = input_tid[4:0];
  assign refill_drop = input_drop;
  assign refill_drain = input_refill & refill_ready;

  // buffer
  assign buffer_empty = (buffer_count == 7'd0) & ~read_valid;
  assign kept_count = window_count - {1'b0, window_advance};
  assign window_room = kept_count != 2'd2;
  assign feed_from_buffer = read_valid & window_room;
  assign feed_from_input = input_payload & buffer_empty & window_room;
  assign buffer_write = input_payload & ~feed_from_input & (buffer_count != 7'd64);
  assign payload_drain = feed_from_input | buffer_write;
  assign input_drain = refill_drain | payload_drain;
  assign buffer_read = (buffer_count != 7'd0) & (~read_valid | feed_from_buffer);

  for (genvar macro = 0; macro < 8; macro++) begin : buffer_macro
    sram_2p_64x64 beats (
      .clk          (clk),
      .read_enable  (buffer_read),
      .read_address (read_pointer),
      .read_data    (read_data[64*macro +: 64]),
      .write_enable (buffer_write),
      .write_address(write_pointer),
      .write_data   (input_data[64*macro +: 64]),
      .write_mask   ({64{1'b1}})
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_count <= 7'd0;
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      read_valid <= 1'b0;
    end else begin
      buffer_count <= buffer_count + {6'd0, buffer_write} - {6'd0, buffer_read};
      write_pointer <= write_pointer + {5'd0, buffer_write};
      read_pointer <= read_pointer + {5'd0, buffer_read};
      read_valid <= buffer_read | (read_valid & ~feed_from_buffer);
    end
  end

  // window
  assign feed = feed_from_buffer | feed_from_input;
  assign feed_data = read_valid ? read_data : input_data;
  assign load_low = (window_advance & window_valid[1]) | (feed & (kept_count == 2'd0));
  assign load_high = feed & (kept_count == 2'd1);

  clock_gate low_gate (
    .clk        (clk),
    .enable     (load_low),
    .test_enable(test_enable),
    .gated_clk  (low_gated_clk)
  );

  clock_gate high_gate (
    .clk        (clk),
    .enable     (load_high),
    .test_enable(test_enable),
    .gated_clk  (high_gated_clk)
  );

  // With two beats held, the low beat can only load by advancing, so the select needs no advance term and the
  // late window_advance reaches only the gate enables
  always_ff @(posedge low_gated_clk) begin
    window_low <= window_valid[1] ? window_high : feed_data;
  end

  always_ff @(posedge high_gated_clk) begin
    window_high <= feed_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_count <= 2'd0;
    end else begin
      window_count <= kept_count + {1'b0, feed};
    end
  end

  assign window = {window_high, window_low};
  assign window_valid = {window_count == 2'd2, window_count != 2'd0};

  // beat to check
  // The beat checked is the one transferred in the previous cycle. It sits in the skid entry when skid_valid is
  // set, since no beat transfers while the skid entry is full, and in R1 otherwise.
  assign check_queued = skid_valid;
  assign {check_tid, check_last, check_keep} = check_queued ? skid_beat[BEAT_BITS-1:512]
                                                            : {input_tid, input_last, input_keep};

  // tag and keep checks
  assign keep_starts = check_keep & ~{check_keep[62:0], 1'b0};
  assign keep_bad = (keep_starts == 64'd0)
                  | ((keep_starts & (keep_starts - 64'd1)) != 64'd0)
                  | (in_response & ~check_keep[0])
                  | (~check_last & ~check_keep[63])
                  | (check_tid[7] & ~&check_keep);
  assign tag_bad = check_tid[7] ? (check_tid[6:5] != 2'b00) : (check_tid[6:0] != payload_count);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_valid <= 1'b0;
      in_response <= 1'b0;
      payload_count <= 7'd0;
      payload_done <= 1'b0;
      tag_error <= 1'b0;
      keep_error <= 1'b0;
    end else begin
      check_valid <= accept;
      if (check_valid) begin
        in_response <= ~check_last;
      end
      if (check_valid & ~check_tid[7] & check_last) begin
        payload_count <= payload_count + 7'd1;
      end
      payload_done <= payload_drain & input_last;
      tag_error <= check_valid & tag_bad;
      keep_error <= check_valid & keep_bad;
    end
  end

  // refill slot check
  assign refill_check_valid = check_valid & check_tid[7];
  assign refill_check_slot = check_tid[4:0];
  assign refill_check_queued = check_queued;

  // A refill beat that failed the cache's slot check at its transfer carries the result with it, so the cache
  // drops exactly the beats reported. In its own check cycle a beat in R1 needs no flag, because the cache then
  // judges it from the same state.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_drop <= 1'b0;
      skid_drop <= 1'b0;
    end else begin
      if (check_valid & check_queued) begin
        skid_drop <= refill_check_fail;
      end
      if (load_input & skid_valid) begin
        input_drop <= check_valid ? refill_check_fail : skid_drop;
      end else if (load_input) begin
        input_drop <= 1'b0;
      end else if (check_valid & ~check_queued) begin
        input_drop <= refill_check_fail;
      end
    end
  end

  assign idle = ~input_valid & ~skid_valid & buffer_empty;

endmodule
