// One fragment's path through the crossbar. The first half picks 64 consecutive bytes of the 128-byte window,
// starting at the source position, into a register. The second half rotates that register so that operation
// byte 0 lands on the destination lane. Both halves are byte-wide shifters, coarse step first, so the first
// half narrows from 127 to 64 lanes as it goes.
module byte_rotator (
  input  logic          clk,
  input  logic          test_enable,
  input  logic          load,
  input  logic [1023:0] window,
  input  logic [6:0]    source,
  input  logic [5:0]    lane,
  output logic [511:0]  rotated
);

  logic [127:0][7:0] window_bytes;
  logic [126:0][7:0] shift64;
  logic [94:0][7:0]  shift32;
  logic [78:0][7:0]  shift16;
  logic [70:0][7:0]  shift8;
  logic [66:0][7:0]  shift4;
  logic [64:0][7:0]  shift2;
  logic [63:0][7:0]  shift1;
  logic              gated_clk;
  logic [63:0][7:0]  selected;
  logic [5:0]        selected_lane;
  logic [63:0][7:0]  rotate32;
  logic [63:0][7:0]  rotate16;
  logic [63:0][7:0]  rotate8;
  logic [63:0][7:0]  rotate4;
  logic [63:0][7:0]  rotate2;
  logic [63:0][7:0]  rotate1;
  logic [63:0][7:0]  rotate0;

  assign window_bytes = window;

  // source select
  always_comb begin
    for (int i = 0; i < 127; i++) begin
      shift64[i] = source[6] ? window_bytes[(i + 64) % 128] : window_bytes[i];
    end
    for (int i = 0; i < 95; i++) begin
      shift32[i] = source[5] ? shift64[i + 32] : shift64[i];
    end
    for (int i = 0; i < 79; i++) begin
      shift16[i] = source[4] ? shift32[i + 16] : shift32[i];
    end
    for (int i = 0; i < 71; i++) begin
      shift8[i] = source[3] ? shift16[i + 8] : shift16[i];
    end
    for (int i = 0; i < 67; i++) begin
      shift4[i] = source[2] ? shift8[i + 4] : shift8[i];
    end
    for (int i = 0; i < 65; i++) begin
      shift2[i] = source[1] ? shift4[i + 2] : shift4[i];
    end
    for (int i = 0; i < 64; i++) begin
      shift1[i] = source[0] ? shift2[i + 1] : shift2[i];
    end
  end

  // X1 register
  clock_gate select_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    selected <= shift1;
    selected_lane <= lane;
  end

  // destination rotate
  always_comb begin
    rotate0 = selected;
    for (int j = 0; j < 64; j++) begin
      rotate32[j] = selected_lane[5] ? rotate0[(j + 32) % 64] : rotate0[j];
    end
    for (int j = 0; j < 64; j++) begin
      rotate16[j] = selected_lane[4] ? rotate32[(j + 48) % 64] : rotate32[j];
    end
    for (int j = 0; j < 64; j++) begin
      rotate8[j] = selected_lane[3] ? rotate16[(j + 56) % 64] : rotate16[j];
    end
    for (int j = 0; j < 64; j++) begin
      rotate4[j] = selected_lane[2] ? rotate8[(j + 60) % 64] : rotate8[j];
    end
    for (int j = 0; j < 64; j++) begin
      rotate2[j] = selected_lane[1] ? rotate4[(j + 62) % 64] : rotate4[j];
    end
    for (int j = 0; j < 64; j++) begin
      rotate1[j] = selected_lane[0] ? rotate2[(j + 63) % 64] : rotate2[j];
    end
  end

  assign rotated = rotate1;

endmodule
