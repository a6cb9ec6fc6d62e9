// The work queue holds up to four work requests in flops, in arrival order. Each request is looked up in
// the interval cache in turn, keeps its cache slot until the expander finishes it, and is handed to the
// expander in order once looked up. wr_ready is computed a cycle ahead from the occupancy it will have.
module work_queue (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         enable,

    input  logic         wr_valid,
    output logic         wr_ready,
    input  logic [127:0] wr_data,
    output logic         request_error,

    output logic         lookup_valid,
    output logic [15:0]  lookup_handle,
    input  logic         lookup_done,
    input  logic [4:0]   lookup_slot,
    output logic [31:0]  held_slots,

    output logic         request_valid,
    output logic [4:0]   request_slot,
    output logic [1:0]   request_index,
    output logic [11:0]  request_base_low,
    input  logic         request_take,
    input  logic         request_done,
    input  logic [1:0]   base_index,
    output logic [63:0]  base_read,

    output logic         idle
);

    logic         ready_q;
    logic         input_valid;
    logic [127:0] input_data;

    logic [3:0]   entry_valid;
    logic [3:0]   entry_looked_up;
    logic [3:0]   entry_taken;
    logic [63:0]  entry_base [4];
    logic [15:0]  entry_handle [4];
    logic [4:0]   entry_slot [4];

    logic [1:0]   tail;
    logic [1:0]   lookup_pointer;
    logic [1:0]   take_pointer;
    logic [1:0]   head;
    logic [2:0]   count;

    logic [2:0]   count_next;
    logic [2:0]   total_next;
    logic         accept;

    // Input register at the pins
    assign accept = wr_valid && ready_q;
    assign wr_ready = ready_q;

    always_ff @(posedge clk) begin
        input_data <= wr_data;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            input_valid <= 1'b0;
            request_error <= 1'b0;
        end else begin
            input_valid <= accept;
            request_error <= input_valid && (input_data[127:80] != 48'd0);
        end
    end

    // Ready one cycle ahead
    assign count_next = count + {2'b00, input_valid} - {2'b00, request_done};
    assign total_next = count_next + {2'b00, accept};

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= enable && (total_next < 3'd4);
        end
    end

    // Queue pointers and flags
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            entry_valid <= 4'b0000;
            entry_looked_up <= 4'b0000;
            entry_taken <= 4'b0000;
            tail <= 2'd0;
            lookup_pointer <= 2'd0;
            take_pointer <= 2'd0;
            head <= 2'd0;
            count <= 3'd0;
        end else begin
            count <= count_next;

            if (input_valid) begin
                entry_valid[tail] <= 1'b1;
                entry_looked_up[tail] <= 1'b0;
                entry_taken[tail] <= 1'b0;
                tail <= tail + 2'd1;
            end

            if (lookup_done) begin
                entry_looked_up[lookup_pointer] <= 1'b1;
                lookup_pointer <= lookup_pointer + 2'd1;
            end

            if (request_take) begin
                entry_taken[take_pointer] <= 1'b1;
                take_pointer <= take_pointer + 2'd1;
            end

            if (request_done) begin
                entry_valid[head] <= 1'b0;
                head <= head + 2'd1;
            end
        end
    end

    // Request contents
    always_ff @(posedge clk) begin
        if (input_valid) begin
            entry_base[tail] <= input_data[63:0];
            entry_handle[tail] <= input_data[79:64];
        end

        if (lookup_done) begin
            entry_slot[lookup_pointer] <= lookup_slot;
        end
    end

    // Cache lookup in order
    assign lookup_valid = entry_valid[lookup_pointer] && !entry_looked_up[lookup_pointer];
    assign lookup_handle = entry_handle[lookup_pointer];

    always_comb begin
        held_slots = 32'd0;
        for (int i = 0; i < 4; i++) begin
            if (entry_valid[i] && entry_looked_up[i]) begin
                held_slots[entry_slot[i]] = 1'b1;
            end
        end
    end

    // Hand-off to the expander
    assign request_valid = entry_valid[take_pointer] && entry_looked_up[take_pointer] && !entry_taken[take_pointer];
    assign request_slot = entry_slot[take_pointer];
    assign request_index = take_pointer;
    assign request_base_low = entry_base[take_pointer][11:0];
    assign base_read = entry_base[base_index];

    assign idle = (count == 3'd0) && !input_valid;

endmodule
