// The read-request port merges refill reads from the interval cache and payload reads from the expander
// onto rreq_*. Refill reads go first, because the expander may be waiting on the list. Payload reads are
// tagged with their count modulo 128 and held back while 128 are outstanding. The pin side is a two-entry
// stage steered by rreq_ready, so one read can leave every cycle behind a registered ready.
module read_request_port (
    input  logic        clk,
    input  logic        reset_n,

    input  logic        payload_valid,
    input  logic [63:0] payload_address,
    input  logic [11:0] payload_length,
    output logic        payload_ready,

    input  logic        refill_read_valid,
    input  logic [63:0] refill_read_address,
    input  logic [4:0]  refill_read_slot,
    output logic        refill_read_ready,

    input  logic        payload_done,

    output logic        rreq_valid,
    input  logic        rreq_ready,
    output logic [95:0] rreq_data,

    output logic        idle
);

    logic [75:0] fifo_data [2];
    logic        fifo_write_pointer;
    logic        fifo_read_pointer;
    logic [1:0]  fifo_count;
    logic        fifo_ready_q;

    logic [6:0]  payload_count;
    logic [7:0]  outstanding;

    logic        stage_ready_q;
    logic        out_valid_q;
    logic [95:0] out_data_q;
    logic        skid_valid_q;
    logic [95:0] skid_data_q;

    logic        fifo_push;
    logic        fifo_pop;
    logic [1:0]  fifo_count_next;
    logic        stage_push;
    logic [95:0] stage_data;
    logic        stage_pop;
    logic [1:0]  stage_count_next;
    logic [75:0] fifo_head;

    // Payload read queue
    assign fifo_push = payload_valid && fifo_ready_q;
    assign payload_ready = fifo_ready_q;
    assign fifo_head = fifo_data[fifo_read_pointer];
    assign fifo_count_next = fifo_count + {1'b0, fifo_push} - {1'b0, fifo_pop};

    always_ff @(posedge clk) begin
        if (fifo_push) begin
            fifo_data[fifo_write_pointer] <= {payload_length, payload_address};
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            fifo_write_pointer <= 1'b0;
            fifo_read_pointer <= 1'b0;
            fifo_count <= 2'd0;
            fifo_ready_q <= 1'b0;
        end else begin
            fifo_count <= fifo_count_next;
            fifo_ready_q <= fifo_count_next < 2'd2;
            if (fifo_push) begin
                fifo_write_pointer <= !fifo_write_pointer;
            end
            if (fifo_pop) begin
                fifo_read_pointer <= !fifo_read_pointer;
            end
        end
    end

    // Refill first, payload within the outstanding limit
    assign refill_read_ready = stage_ready_q && refill_read_valid;
    assign fifo_pop = stage_ready_q && !refill_read_valid && (fifo_count != 2'd0) && !outstanding[7];
    assign stage_push = refill_read_ready || fifo_pop;

    always_comb begin
        if (refill_read_valid) begin
            stage_data = {1'b1, 2'b00, refill_read_slot, 12'd0, 12'd511, refill_read_address};
        end else begin
            stage_data = {1'b0, payload_count, 12'd0, fifo_head};
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            payload_count <= 7'd0;
            outstanding <= 8'd0;
        end else begin
            if (fifo_pop) begin
                payload_count <= payload_count + 7'd1;
            end
            if (fifo_pop && !(payload_done && outstanding != 8'd0)) begin
                outstanding <= outstanding + 8'd1;
            end else if (!fifo_pop && payload_done && outstanding != 8'd0) begin
                outstanding <= outstanding - 8'd1;
            end
        end
    end

    // Two-entry stage at the pins
    assign stage_pop = out_valid_q && rreq_ready;
    assign stage_count_next = {1'b0, out_valid_q} + {1'b0, skid_valid_q} + {1'b0, stage_push} - {1'b0, stage_pop};

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            out_valid_q <= 1'b0;
            skid_valid_q <= 1'b0;
            stage_ready_q <= 1'b0;
        end else begin
            stage_ready_q <= stage_count_next < 2'd2;
            if (stage_pop || !out_valid_q) begin
                out_valid_q <= skid_valid_q || stage_push;
                skid_valid_q <= skid_valid_q && stage_push;
            end else if (stage_push) begin
                skid_valid_q <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (stage_pop || !out_valid_q) begin
            if (skid_valid_q) begin
                out_data_q <= skid_data_q;
                skid_data_q <= stage_data;
            end else begin
                out_data_q <= stage_data;
            end
        end else if (stage_push) begin
            skid_data_q <= stage_data;
        end
    end

    assign rreq_valid = out_valid_q;
    assign rreq_data = out_data_q;

    assign idle = !out_valid_q && !skid_valid_q && (fifo_count == 2'd0) && (outstanding == 8'd0);

endmodule
