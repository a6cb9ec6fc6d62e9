// Reset synchronizer: asserts with the pin, releases on the second clock edge
module reset_sync (
    input  logic clk,
    input  logic reset_in_n,
    output logic reset_out_n
);

    logic stage1;

    always_ff @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            stage1 <= 1'b0;
            reset_out_n <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            reset_out_n <= stage1;
        end
    end

endmodule
