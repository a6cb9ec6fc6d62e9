// Four-beat output accumulator, written under a byte mask by up to NFRAG rotated operations a cycle.
// Each operation writes a run of at most 64 accumulator bytes from its write start, which covers the tail of one
// beat and the head of the next. The runs of one cycle never overlap, so the merge is an AND-OR per byte, and
// every byte has its own clock gate instead of a hold mux.
module byte_merge #(
  parameter int NFRAG = 4
) (
  input  logic                 clk,
  input  logic                 test_enable,
  input  logic                 merge_valid,
  input  logic [NFRAG*512-1:0] rotated,
  input  logic [NFRAG*8-1:0]   write_start,
  input  logic [NFRAG*7-1:0]   write_count,
  output logic [2047:0]        accumulator,
  output logic [3:0]           beat_filled
);

  logic [NFRAG-1:0][63:0][7:0] rotated_bytes;
  logic [NFRAG-1:0][7:0]       start;
  logic [NFRAG-1:0][6:0]       count;
  logic [NFRAG-1:0][3:0][63:0] byte_select;
  logic [3:0][63:0]            byte_enable;
  logic [3:0][63:0][7:0]       merged;
  logic [3:0][63:0][7:0]       stored;

  assign rotated_bytes = rotated;
  assign start = write_start;
  assign count = write_count;

  // byte masks
  always_comb begin
    for (int op = 0; op < NFRAG; op++) begin
      logic [6:0] stop;
      logic       wraps;
      logic       in_run;
      logic       at_or_after_start;
      logic       before_stop;
      stop = {1'b0, start[op][5:0]} + count[op];
      wraps = stop[6];
      for (int j = 0; j < 64; j++) begin
        at_or_after_start = j >= start[op][5:0];
        before_stop = j < stop[5:0];
        in_run = wraps ? (at_or_after_start | before_stop) : (at_or_after_start & before_stop);
        in_run = in_run & merge_valid & (count[op] != 7'd0);
        for (int beat = 0; beat < 4; beat++) begin
          logic [1:0] target;
          target = at_or_after_start ? start[op][7:6] : start[op][7:6] + 2'd1;
          byte_select[op][beat][j] = in_run & (target == beat[1:0]);
        end
      end
    end
  end

  // merge
  always_comb begin
    for (int beat = 0; beat < 4; beat++) begin
      for (int j = 0; j < 64; j++) begin
        byte_enable[beat][j] = 1'b0;
        merged[beat][j] = 8'd0;
        for (int op = 0; op < NFRAG; op++) begin
          byte_enable[beat][j] = byte_enable[beat][j] | byte_select[op][beat][j];
          merged[beat][j] = merged[beat][j] | ({8{byte_select[op][beat][j]}} & rotated_bytes[op][j]);
        end
      end
    end
  end

  for (genvar beat = 0; beat < 4; beat++) begin : beat_bytes
    for (genvar j = 0; j < 64; j++) begin : lane_byte
      logic       gated_clk;
      logic [7:0] stored_byte;

      clock_gate byte_gate (
        .clk        (clk),
        .enable     (byte_enable[beat][j]),
        .test_enable(test_enable),
        .gated_clk  (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored_byte <= merged[beat][j];
      end

      assign stored[beat][j] = stored_byte;
    end
  end

  assign accumulator = stored;

  // Bytes go in packet order, so a write to lane 63 fills its beat
  always_comb begin
    for (int beat = 0; beat < 4; beat++) begin
      beat_filled[beat] = byte_enable[beat][63];
    end
  end

endmodule
