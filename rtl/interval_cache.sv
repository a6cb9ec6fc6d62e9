// The interval cache keeps the lists of up to 32 handles. Tags, fill state and LRU ranks are flops; the
// entries live in eight banks, entry e of slot s in bank e mod 8 at word 8s + e/8, so a refill beat writes
// one word in every bank. The bank that the expander reads in that cycle is skipped and its entry waits in a
// hold register, and a new beat is taken only when the hold register is empty. A miss takes the least
// recently used slot that no queued request holds and that is not filling, and issues a 512-byte refill.
module interval_cache (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         enable,
    input  logic         flush,
    input  logic [63:0]  table_base,

    input  logic         lookup_valid,
    input  logic [15:0]  lookup_handle,
    output logic         lookup_done,
    output logic [4:0]   lookup_slot,
    input  logic [31:0]  held_slots,

    output logic         refill_read_valid,
    output logic [63:0]  refill_read_address,
    output logic [4:0]   refill_read_slot,
    input  logic         refill_read_ready,

    input  logic         refill_valid,
    input  logic [511:0] refill_data,
    input  logic         refill_last,
    input  logic [4:0]   refill_slot,
    input  logic         refill_drop,
    output logic         refill_ready,

    input  logic         refill_check_valid,
    input  logic [4:0]   refill_check_slot,
    input  logic         refill_check_queued,
    output logic         refill_check_fail,

    input  logic         entry_read_valid,
    input  logic [4:0]   entry_read_slot,
    input  logic [5:0]   entry_read_index,
    output logic         entry_read_grant,
    output logic [63:0]  entry_read_data,

    output logic [31:0]  list_end_known,
    output logic [191:0] list_end_index,

    output logic         tag_error,
    output logic         idle
);

    typedef enum logic [2:0] {
        LOOKUP_IDLE,
        LOOKUP_COMPARE,
        LOOKUP_DECIDE,
        LOOKUP_ALLOCATE,
        LOOKUP_FINISH
    } lookup_state_t;

    lookup_state_t state;

    logic [15:0] tag_handle [32];
    logic [31:0] tag_valid;
    logic [31:0] filling;
    logic [3:0]  beats [32];
    logic [4:0]  rank [32];

    logic        enable_q;
    logic        flush_q;
    logic        clear_pending;
    logic [63:0] table_base_q;

    logic [15:0] handle_q;
    logic [31:0] hit_q;
    logic [4:0]  chosen_q;

    logic [7:0]  group_found_q;
    logic [4:0]  group_rank_q [8];
    logic [4:0]  group_slot_q [8];

    logic        refill_pending;
    logic [63:0] refill_address_q;
    logic [4:0]  refill_slot_q;

    logic        hold_valid;
    logic [2:0]  hold_bank;
    logic [7:0]  hold_word;
    logic [63:0] hold_data;

    logic [2:0]  read_bank_q;
    logic [63:0] bank_read_data [8];

    // Tag clear on a new table base or a flush
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            enable_q <= 1'b0;
            flush_q <= 1'b0;
            clear_pending <= 1'b0;
        end else begin
            enable_q <= enable;
            flush_q <= flush;
            if ((enable && !enable_q) || (flush && !flush_q)) begin
                clear_pending <= 1'b1;
            end else if (state == LOOKUP_IDLE) begin
                clear_pending <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (enable && !enable_q) begin
            table_base_q <= table_base;
        end
    end

    // Victim search, first level: best of four
    logic [31:0] eligible;
    logic [7:0]  group_found;
    logic [4:0]  group_rank [8];
    logic [4:0]  group_slot [8];

    assign eligible = ~held_slots & ~filling;

    always_comb begin
        for (int g = 0; g < 8; g++) begin
            logic       found_a;
            logic       found_b;
            logic [4:0] rank_a;
            logic [4:0] rank_b;
            logic [4:0] slot_a;
            logic [4:0] slot_b;

            found_a = eligible[4 * g] || eligible[4 * g + 1];
            if (eligible[4 * g] && (!eligible[4 * g + 1] || rank[4 * g] < rank[4 * g + 1])) begin
                rank_a = rank[4 * g];
                slot_a = 5'(4 * g);
            end else begin
                rank_a = rank[4 * g + 1];
                slot_a = 5'(4 * g + 1);
            end

            found_b = eligible[4 * g + 2] || eligible[4 * g + 3];
            if (eligible[4 * g + 2] && (!eligible[4 * g + 3] || rank[4 * g + 2] < rank[4 * g + 3])) begin
                rank_b = rank[4 * g + 2];
                slot_b = 5'(4 * g + 2);
            end else begin
                rank_b = rank[4 * g + 3];
                slot_b = 5'(4 * g + 3);
            end

            group_found[g] = found_a || found_b;
            if (found_a && (!found_b || rank_a < rank_b)) begin
                group_rank[g] = rank_a;
                group_slot[g] = slot_a;
            end else begin
                group_rank[g] = rank_b;
                group_slot[g] = slot_b;
            end
        end
    end

    // Victim search, second level: best of eight
    logic       victim_found;
    logic [4:0] victim_slot;

    always_comb begin
        logic [3:0] found_1;
        logic [4:0] rank_1 [4];
        logic [4:0] slot_1 [4];
        logic [1:0] found_2;
        logic [4:0] rank_2 [2];
        logic [4:0] slot_2 [2];

        for (int i = 0; i < 4; i++) begin
            found_1[i] = group_found_q[2 * i] || group_found_q[2 * i + 1];
            if (group_found_q[2 * i] && (!group_found_q[2 * i + 1] || group_rank_q[2 * i] < group_rank_q[2 * i + 1])) begin
                rank_1[i] = group_rank_q[2 * i];
                slot_1[i] = group_slot_q[2 * i];
            end else begin
                rank_1[i] = group_rank_q[2 * i + 1];
                slot_1[i] = group_slot_q[2 * i + 1];
            end
        end

        for (int i = 0; i < 2; i++) begin
            found_2[i] = found_1[2 * i] || found_1[2 * i + 1];
            if (found_1[2 * i] && (!found_1[2 * i + 1] || rank_1[2 * i] < rank_1[2 * i + 1])) begin
                rank_2[i] = rank_1[2 * i];
                slot_2[i] = slot_1[2 * i];
            end else begin
                rank_2[i] = rank_1[2 * i + 1];
                slot_2[i] = slot_1[2 * i + 1];
            end
        end

        victim_found = found_2[0] || found_2[1];
        if (found_2[0] && (!found_2[1] || rank_2[0] < rank_2[1])) begin
            victim_slot = slot_2[0];
        end else begin
            victim_slot = slot_2[1];
        end
    end

    // Hit encode
    logic [4:0] hit_slot;

    always_comb begin
        hit_slot = 5'd0;
        for (int s = 0; s < 32; s++) begin
            if (hit_q[s]) begin
                hit_slot = hit_slot | 5'(s);
            end
        end
    end

    // Lookup sequence
    logic allocate;

    assign allocate = (state == LOOKUP_ALLOCATE) && (!refill_pending || refill_read_ready);
    assign lookup_done = (state == LOOKUP_FINISH);
    assign lookup_slot = chosen_q;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            state <= LOOKUP_IDLE;
        end else begin
            case (state)
                LOOKUP_IDLE: begin
                    if (!clear_pending && lookup_valid) begin
                        state <= LOOKUP_COMPARE;
                    end
                end
                LOOKUP_COMPARE: begin
                    state <= LOOKUP_DECIDE;
                end
                LOOKUP_DECIDE: begin
                    if (hit_q != 32'd0) begin
                        state <= LOOKUP_FINISH;
                    end else if (victim_found) begin
                        state <= LOOKUP_ALLOCATE;
                    end else begin
                        state <= LOOKUP_COMPARE;
                    end
                end
                LOOKUP_ALLOCATE: begin
                    if (allocate) begin
                        state <= LOOKUP_FINISH;
                    end
                end
                default: begin
                    state <= LOOKUP_IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (state == LOOKUP_IDLE) begin
            handle_q <= lookup_handle;
        end

        if (state == LOOKUP_COMPARE) begin
            for (int s = 0; s < 32; s++) begin
                hit_q[s] <= tag_valid[s] && (tag_handle[s] == handle_q);
            end
            group_found_q <= group_found;
            group_rank_q <= group_rank;
            group_slot_q <= group_slot;
        end

        if (state == LOOKUP_DECIDE) begin
            chosen_q <= (hit_q != 32'd0) ? hit_slot : victim_slot;
        end
    end

    // LRU ranks, touched when a lookup finishes
    logic [4:0] chosen_rank;

    assign chosen_rank = rank[chosen_q];

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            for (int s = 0; s < 32; s++) begin
                rank[s] <= 5'(s);
            end
        end else if (lookup_done) begin
            for (int s = 0; s < 32; s++) begin
                if (5'(s) == chosen_q) begin
                    rank[s] <= 5'd31;
                end else if (rank[s] > chosen_rank) begin
                    rank[s] <= rank[s] - 5'd1;
                end
            end
        end
    end

    // Refill beat placement
    logic       beat_accept;
    logic       beat_good;
    logic       beat_write;
    logic [7:0] beat_word;
    logic [3:0] beat_count;

    assign refill_ready = !hold_valid;
    assign beat_accept = refill_valid && !hold_valid;
    assign beat_count = beats[refill_slot];
    assign beat_good = filling[refill_slot] && !beat_count[3] && !refill_drop;
    assign beat_write = beat_accept && beat_good;
    assign beat_word = {refill_slot, beat_count[2:0]};

    // Slot check of a refill beat in the cycle after its transfer
    // A beat in the skid entry also counts the good beat ahead of it in R1, which the tag store has not taken
    // yet. A beat that fails carries the result to the tag store (refill_drop), because its slot may be
    // allocated before the beat is taken.
    logic [3:0] check_count;
    logic       check_ahead;

    assign check_count = beats[refill_check_slot];
    assign check_ahead = refill_check_queued && refill_valid && beat_good && (refill_slot == refill_check_slot);
    assign refill_check_fail = refill_check_valid
                            && (!filling[refill_check_slot] || check_count[3]
                                || (check_ahead && (refill_last || check_count == 4'd7)));

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            tag_error <= 1'b0;
        end else begin
            tag_error <= refill_check_fail;
        end
    end

    // List end of each slot, from the first entry with bit 63 set, or entry 63
    // The expander reads a list whose end is known without reading past it, so it can start on the next list
    // in the following cycle.
    logic [7:0] beat_ends;
    logic [2:0] beat_end_lane;

    always_comb begin
        beat_end_lane = 3'd0;
        for (int lane = 7; lane >= 0; lane--) begin
            beat_ends[lane] = refill_data[64 * lane + 63];
            if (refill_data[64 * lane + 63]) begin
                beat_end_lane = 3'(lane);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            list_end_known <= 32'd0;
        end else begin
            if (beat_write && !list_end_known[refill_slot] && (beat_ends != 8'd0 || beat_count[2:0] == 3'd7)) begin
                list_end_known[refill_slot] <= 1'b1;
            end
            if (allocate) begin
                list_end_known[chosen_q] <= 1'b0;
            end
        end
    end

    logic [5:0] end_index [32];

    always_ff @(posedge clk) begin
        if (beat_write && !list_end_known[refill_slot]) begin
            end_index[refill_slot] <= beat_ends != 8'd0 ? {beat_count[2:0], beat_end_lane} : 6'd63;
        end
    end

    for (genvar s = 0; s < 32; s++) begin : g_end_index
        assign list_end_index[6 * s +: 6] = end_index[s];
    end

    // Tag store
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            tag_valid <= 32'd0;
            filling <= 32'd0;
            for (int s = 0; s < 32; s++) begin
                beats[s] <= 4'd0;
            end
        end else begin
            if (beat_write) begin
                beats[refill_slot] <= beat_count + 4'd1;
                if (refill_last) begin
                    filling[refill_slot] <= 1'b0;
                end
            end

            if (state == LOOKUP_IDLE && clear_pending) begin
                tag_valid <= 32'd0;
            end

            if (allocate) begin
                tag_valid[chosen_q] <= 1'b1;
                filling[chosen_q] <= 1'b1;
                beats[chosen_q] <= 4'd0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (allocate) begin
            tag_handle[chosen_q] <= handle_q;
        end
    end

    // Refill read request
    assign refill_read_valid = refill_pending;
    assign refill_read_address = refill_address_q;
    assign refill_read_slot = refill_slot_q;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            refill_pending <= 1'b0;
        end else if (allocate) begin
            refill_pending <= 1'b1;
        end else if (refill_read_ready) begin
            refill_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (allocate) begin
            refill_address_q <= table_base_q + {39'd0, handle_q, 9'd0};
            refill_slot_q <= chosen_q;
        end
    end

    // Written-entry check
    logic [3:0] read_slot_beats;
    logic       read_in_hold;

    assign read_slot_beats = beats[entry_read_slot];
    assign read_in_hold = hold_valid && (hold_word == {entry_read_slot, entry_read_index[5:3]}) && (hold_bank == entry_read_index[2:0]);
    assign entry_read_grant = entry_read_valid && ({1'b0, entry_read_index[5:3]} < read_slot_beats) && !read_in_hold;

    // Bank ports
    logic [7:0] bank_read;
    logic [7:0] bank_beat;
    logic [7:0] bank_hold;

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            bank_read[b] = entry_read_grant && (entry_read_index[2:0] == 3'(b));
            bank_beat[b] = beat_write && !(entry_read_valid && entry_read_index[2:0] == 3'(b));
            bank_hold[b] = hold_valid && (hold_bank == 3'(b)) && !bank_read[b];
        end
    end

    for (genvar b = 0; b < 8; b++) begin : gen_bank
        logic [7:0]  address;
        logic [63:0] write_data;

        always_comb begin
            if (bank_read[b]) begin
                address = {entry_read_slot, entry_read_index[5:3]};
            end else if (bank_beat[b]) begin
                address = beat_word;
            end else begin
                address = hold_word;
            end
        end

        assign write_data = bank_beat[b] ? refill_data[64 * b +: 64] : hold_data;

        sram_sp_256x64 bank (
            .clk       (clk),
            .enable    (bank_read[b] || bank_beat[b] || bank_hold[b]),
            .write     (bank_beat[b] || bank_hold[b]),
            .address   (address),
            .write_data(write_data),
            .read_data (bank_read_data[b])
        );
    end

    // Hold register for the entry whose bank is being read
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            hold_valid <= 1'b0;
        end else if (beat_write && entry_read_valid) begin
            hold_valid <= 1'b1;
        end else if (hold_valid && !bank_read[hold_bank]) begin
            hold_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (beat_write && entry_read_valid) begin
            hold_bank <= entry_read_index[2:0];
            hold_word <= beat_word;
            hold_data <= refill_data[64 * entry_read_index[2:0] +: 64];
        end
    end

    // Bank select into the expander's entry register
    always_ff @(posedge clk) begin
        if (entry_read_grant) begin
            read_bank_q <= entry_read_index[2:0];
        end
    end

    assign entry_read_data = bank_read_data[read_bank_q];

    assign idle = (state == LOOKUP_IDLE) && !clear_pending && !refill_pending && !hold_valid && (filling == 32'd0);

endmodule
