// Two-entry output stage at a port whose ready input comes from the pin.
// The output register drives the pins, and a skid entry takes the beat that arrives in the cycle the pin's ready
// falls, so in_ready can be a register and one transfer per cycle is still sustained.
module output_stage #(
  parameter int WIDTH = 512
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             load_main;
  logic             load_skid;
  logic             main_valid_next;
  logic             skid_valid_next;

  assign accept = in_valid & in_ready;

  // steering
  assign load_main = ~out_valid | out_ready;
  assign load_skid = accept & ~load_main;

  assign main_valid_next = load_main ? (skid_valid | accept) : out_valid;
  assign skid_valid_next = load_main ? 1'b0 : (skid_valid | accept);

  // control state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      in_ready <= ~skid_valid_next;
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (load_main && (skid_valid || accept)) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (load_skid) begin
      skid_data <= in_data;
    end
  end

endmodule
