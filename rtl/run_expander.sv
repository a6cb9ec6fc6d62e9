// The run expander walks each work request's list and turns its entries into payload reads and groups of
// byte-move operations. Entries are read ahead from the cache into a four-entry queue, and two prep stages
// compute each entry's constants (start address, stride multiples, group thresholds, range end), so the walk
// loop only compares the running lane and page offset against them and selects one of the precomputed next
// offsets. Each walk step emits one group, and the two stages after the loop build the operation words and the
// read request that the group's first byte may need.
module run_expander #(
    parameter int NFRAG = 4
) (
    input  logic                    clk,
    input  logic                    reset_n,

    input  logic                    request_valid,
    input  logic [4:0]              request_slot,
    input  logic [1:0]              request_index,
    output logic                    request_take,
    output logic                    request_done,
    output logic [1:0]              base_index,
    input  logic [63:0]             base_read,

    output logic                    entry_read_valid,
    output logic [4:0]              entry_read_slot,
    output logic [5:0]              entry_read_index,
    input  logic                    entry_read_grant,
    input  logic [63:0]             entry_read_data,
    input  logic [31:0]             list_end_known,
    input  logic [191:0]            list_end_index,

    output logic                    payload_valid,
    output logic [63:0]             payload_address,
    output logic [11:0]             payload_length,
    input  logic                    payload_ready,

    output logic                    write_valid,
    output logic [2:0]              write_count,
    output logic [NFRAG*32-1:0]     write_ops,
    input  logic                    write_room,

    output logic                    list_error,
    output logic                    idle
);

    localparam int QUEUE_DEPTH = 4;

    // Entry fetch
    // A request is taken into the pending context while the current list is still read, and the fetch moves to
    // it in the cycle after the list's last read. Where the cache knows the list's end, the fetch stops at that
    // entry, so the next list's first read follows at once. Otherwise the end shows only when the entry arrives,
    // and the read granted in that cycle is dropped.
    logic       fetch_active;
    logic [4:0] fetch_slot;
    logic [1:0] fetch_request;
    logic [5:0] fetch_index;
    logic       fetch_end_known;
    logic [5:0] fetch_end_index;
    logic       fetch_at_end;
    logic       fetch_done;
    logic       fetch_free;
    logic       pending_valid;
    logic [4:0] pending_slot;
    logic [1:0] pending_request;
    logic       pending_end_known;
    logic [5:0] pending_end_index;
    logic       arrive_valid;
    logic       arrive_drop;
    logic       arrive_open;
    logic [1:0] arrive_request;
    logic [5:0] arrive_index;
    logic [2:0] queue_count;
    logic       fetch_grant;
    logic       arrive_push;
    logic       arrive_last;

    assign entry_read_valid = fetch_active && ({1'b0, queue_count} + {3'd0, arrive_valid} < 4'(QUEUE_DEPTH));
    assign entry_read_slot = fetch_slot;
    assign entry_read_index = fetch_index;
    assign fetch_grant = entry_read_valid && entry_read_grant;
    assign request_take = request_valid && !pending_valid;

    assign arrive_push = arrive_valid && !arrive_drop;
    assign arrive_last = entry_read_data[63] || (arrive_index == 6'd63);

    assign fetch_at_end = (fetch_end_known && fetch_index == fetch_end_index) || fetch_index == 6'd63;
    assign fetch_done = (fetch_grant && fetch_at_end) || (arrive_push && arrive_open && entry_read_data[63]);
    assign fetch_free = !fetch_active || fetch_done;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            fetch_active <= 1'b0;
            fetch_index <= 6'd0;
            pending_valid <= 1'b0;
            arrive_valid <= 1'b0;
            arrive_drop <= 1'b0;
            list_error <= 1'b0;
        end else begin
            arrive_valid <= fetch_grant;
            list_error <= arrive_push && (arrive_index == 6'd63) && !entry_read_data[63];

            // A read granted in the cycle the last entry arrives belongs to the same list and is dropped
            arrive_drop <= fetch_grant && arrive_push && arrive_open && entry_read_data[63];

            if (fetch_free) begin
                fetch_active <= pending_valid || request_take;
                fetch_index <= 6'd0;
                pending_valid <= 1'b0;
            end else begin
                if (request_take) begin
                    pending_valid <= 1'b1;
                end
                if (fetch_grant) begin
                    fetch_index <= fetch_index + 6'd1;
                end
            end
        end
    end

    // Each context follows its slot's list end, flag and index together. A list that is still filling learns
    // its end while it is read, and a flag one cycle late only makes the fetch wait for the entry's arrival.
    always_ff @(posedge clk) begin
        if (request_take) begin
            pending_slot <= request_slot;
            pending_request <= request_index;
            pending_end_known <= list_end_known[request_slot];
            pending_end_index <= list_end_index[6 * request_slot +: 6];
        end else begin
            pending_end_known <= list_end_known[pending_slot];
            pending_end_index <= list_end_index[6 * pending_slot +: 6];
        end

        if (fetch_free && pending_valid) begin
            fetch_slot <= pending_slot;
            fetch_request <= pending_request;
            fetch_end_known <= pending_end_known;
            fetch_end_index <= pending_end_index;
        end else if (fetch_free) begin
            fetch_slot <= request_slot;
            fetch_request <= request_index;
            fetch_end_known <= list_end_known[request_slot];
            fetch_end_index <= list_end_index[6 * request_slot +: 6];
        end else begin
            fetch_end_known <= list_end_known[fetch_slot];
            fetch_end_index <= list_end_index[6 * fetch_slot +: 6];
        end

        if (fetch_grant) begin
            arrive_request <= fetch_request;
            arrive_index <= fetch_index;
            arrive_open <= !fetch_at_end;
        end
    end

    // Entry queue
    logic [63:0] queue_entry [QUEUE_DEPTH];
    logic [1:0]  queue_request [QUEUE_DEPTH];
    logic        queue_first [QUEUE_DEPTH];
    logic        queue_last [QUEUE_DEPTH];
    logic [1:0]  queue_write_pointer;
    logic [1:0]  queue_read_pointer;
    logic        queue_pop;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            queue_count <= 3'd0;
            queue_write_pointer <= 2'd0;
            queue_read_pointer <= 2'd0;
        end else begin
            queue_count <= queue_count + {2'd0, arrive_push} - {2'd0, queue_pop};
            if (arrive_push) begin
                queue_write_pointer <= queue_write_pointer + 2'd1;
            end
            if (queue_pop) begin
                queue_read_pointer <= queue_read_pointer + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (arrive_push) begin
            queue_entry[queue_write_pointer] <= entry_read_data;
            queue_request[queue_write_pointer] <= arrive_request;
            queue_first[queue_write_pointer] <= arrive_index == 6'd0;
            queue_last[queue_write_pointer] <= arrive_last;
        end
    end

    // Prep stage 1: fields, start address, stride multiples, partial products of the range end
    logic [62:0] head_entry;
    logic [11:0] head_length;
    logic [15:0] head_stride;
    logic [11:0] head_repeat_less;

    logic                  prep1_valid;
    logic                  prep1_ready;
    logic [63:0]           prep1_start;
    logic [11:0]           prep1_length;
    logic [12:0]           prep1_repeat;
    logic                  prep1_chained;
    logic [NFRAG:1][17:0]  prep1_multiple;
    logic [2:0][19:0]      prep1_product;
    logic                  prep1_first;
    logic                  prep1_last;

    assign head_entry = queue_entry[queue_read_pointer][62:0];
    assign head_length = {1'b0, head_entry[34:24]} + 12'd1;
    assign head_repeat_less = head_entry[46:35];
    assign head_stride = head_entry[62:47];
    assign base_index = queue_request[queue_read_pointer];
    assign queue_pop = (queue_count != 3'd0) && prep1_ready;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            prep1_valid <= 1'b0;
        end else if (prep1_ready) begin
            prep1_valid <= queue_count != 3'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (queue_pop) begin
            prep1_start <= base_read + {40'd0, head_entry[23:0]};
            prep1_length <= head_length;
            prep1_repeat <= {1'b0, head_repeat_less} + 13'd1;
            prep1_chained <= ({4'd0, head_length} <= head_stride) && ({4'd0, head_length} + 16'd64 > head_stride);
            for (int k = 1; k <= NFRAG; k++) begin
                prep1_multiple[k] <= 18'(k) * {2'd0, head_stride};
            end
            // (repeat - 1) x stride in 4-bit slices, summed in the next stage, so that neither stage holds a
            // whole multiplier behind the queue's read multiplexer
            for (int slice = 0; slice < 3; slice++) begin
                prep1_product[slice] <= {16'd0, head_repeat_less[4 * slice +: 4]} * {4'd0, head_stride};
            end
            prep1_first <= queue_first[queue_read_pointer];
            prep1_last <= queue_last[queue_read_pointer];
        end
    end

    // Prep stage 2: group thresholds and range end, held until the walk takes the entry
    logic                  next_valid;
    logic                  next_ready;
    logic [63:0]           next_start;
    logic [11:0]           next_length;
    logic [12:0]           next_repeat;
    logic                  next_chained;
    logic [NFRAG:1][17:0]  next_multiple;
    logic [27:0]           next_range_end;
    logic [NFRAG:2][6:0]   next_lane_limit;
    logic [NFRAG:2][11:0]  next_page_limit;
    logic [NFRAG:2]        next_fits;
    logic                  next_first;
    logic                  next_last;

    assign prep1_ready = !prep1_valid || next_ready;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            next_valid <= 1'b0;
        end else if (next_ready) begin
            next_valid <= prep1_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (prep1_valid && next_ready) begin
            next_start <= prep1_start;
            next_length <= prep1_length;
            next_repeat <= prep1_repeat;
            next_chained <= prep1_chained;
            next_multiple <= prep1_multiple;
            next_range_end <= {8'd0, prep1_product[0]} + {4'd0, prep1_product[1], 4'd0} + {prep1_product[2], 8'd0}
                            + {16'd0, prep1_length};
            next_first <= prep1_first;
            next_last <= prep1_last;

            // k fragments fit at lane L and page offset P when L <= 128 - extent and P <= 4096 - extent
            for (int k = 2; k <= NFRAG; k++) begin
                logic [19:0] extent;
                extent = {2'd0, prep1_multiple[k - 1]} + {8'd0, prep1_length};
                next_fits[k] <= prep1_chained && (extent <= 20'd128);
                next_lane_limit[k] <= 7'(20'd128 - extent);
                next_page_limit[k] <= 12'(20'd4096 - extent);
            end
        end
    end

    // Walk loop
    logic                  walk_active;
    logic [63:0]           walk_start;
    logic [11:0]           walk_length;
    logic                  walk_chained;
    logic [NFRAG:1][17:0]  walk_multiple;
    logic [27:0]           walk_range_end;
    logic [NFRAG:2][6:0]   walk_lane_limit;
    logic [NFRAG:2][11:0]  walk_page_limit;
    logic [NFRAG:2]        walk_fits;
    logic                  walk_last_entry;
    logic                  walk_first_entry;

    logic [27:0]           walk_offset;
    logic [27:0]           walk_fragment_offset;
    logic [11:0]           walk_page;
    logic [11:0]           walk_fragment_page;
    logic [11:0]           walk_remaining;
    logic [12:0]           walk_fragments;
    logic                  walk_split;
    logic                  walk_entry_start;

    logic                  walk_fire;
    logic                  walk_aligned_read;
    logic                  walk_ready;
    logic [5:0]            lane;
    logic [7:0]            lane_room;
    logic [12:0]           page_room;
    logic                  whole_fits;
    logic [NFRAG:1]        group_fits;
    logic [2:0]            group_size;
    logic [7:0]            step_bytes;
    logic                  entry_done;
    logic [17:0]           whole_advance;

    assign lane = walk_page[5:0];
    assign lane_room = 8'd128 - {2'd0, lane};
    assign page_room = 13'd4096 - {1'd0, walk_page};
    assign whole_fits = (walk_remaining <= {4'd0, lane_room}) && ({1'b0, walk_remaining} <= page_room);

    always_comb begin
        group_fits = '0;
        group_fits[1] = whole_fits;
        for (int k = 2; k <= NFRAG; k++) begin
            group_fits[k] = !walk_split && walk_fits[k] && ({1'b0, lane} <= walk_lane_limit[k])
                         && (walk_page <= walk_page_limit[k]) && (walk_fragments >= 13'(k));
        end
        group_size = 3'd0;
        for (int k = 1; k <= NFRAG; k++) begin
            if (group_fits[k]) begin
                group_size = 3'(k);
            end
        end
        whole_advance = '0;
        for (int k = 1; k <= NFRAG; k++) begin
            if (group_size == 3'(k)) begin
                whole_advance = walk_multiple[k];
            end
        end
    end

    // A step that cannot finish its fragment ends at the end of the current beat, so the next group starts one
    // beat on. Ending it at the far beat instead would leave a group with no window advance after it, which costs
    // a cycle without new read data. Near a 4 KiB boundary the step ends at the boundary.
    assign step_bytes = (page_room <= {5'd0, lane_room}) ? page_room[7:0] : 8'd64 - {2'd0, lane};
    assign entry_done = whole_fits && (walk_fragments == {10'd0, group_size});
    assign walk_fire = walk_active && walk_ready;

    // A chained range cut at a 4 KiB boundary continues with a read from the boundary itself, which may lie in
    // the gap before the group's first byte. The read's offset, bytes left and page room minus one are formed
    // here, so the stage after needs only a compare and an add.
    assign walk_aligned_read = walk_chained && !walk_entry_start;
    assign next_ready = !next_valid || !walk_active || (walk_fire && entry_done);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            walk_active <= 1'b0;
        end else if (!walk_active || (walk_fire && entry_done)) begin
            walk_active <= next_valid;
        end
    end

    always_ff @(posedge clk) begin
        if ((!walk_active || (walk_fire && entry_done)) && next_valid) begin
            walk_start <= next_start;
            walk_length <= next_length;
            walk_chained <= next_chained;
            walk_multiple <= next_multiple;
            walk_range_end <= next_range_end;
            walk_lane_limit <= next_lane_limit;
            walk_page_limit <= next_page_limit;
            walk_fits <= next_fits;
            walk_last_entry <= next_last;
            walk_first_entry <= next_first;
            walk_offset <= 28'd0;
            walk_fragment_offset <= 28'd0;
            walk_page <= next_start[11:0];
            walk_fragment_page <= next_start[11:0];
            walk_remaining <= next_length;
            walk_fragments <= next_repeat;
            walk_split <= 1'b0;
            walk_entry_start <= 1'b1;
        end else if (walk_fire) begin
            walk_entry_start <= 1'b0;
            if (whole_fits) begin
                walk_offset <= walk_fragment_offset + {10'd0, whole_advance};
                walk_fragment_offset <= walk_fragment_offset + {10'd0, whole_advance};
                walk_page <= walk_fragment_page + whole_advance[11:0];
                walk_fragment_page <= walk_fragment_page + whole_advance[11:0];
                walk_remaining <= walk_length;
                walk_fragments <= walk_fragments - {10'd0, group_size};
                walk_split <= 1'b0;
            end else begin
                walk_offset <= walk_offset + {20'd0, step_bytes};
                walk_page <= walk_page + {4'd0, step_bytes};
                walk_remaining <= walk_remaining - {4'd0, step_bytes};
                walk_split <= 1'b1;
            end
        end
    end

    // Group register
    logic                  group_valid;
    logic                  group_ready;
    logic                  group_many;
    logic [2:0]            group_count;
    logic [7:0]            group_bytes;
    logic [6:0]            group_length;
    logic [NFRAG-1:1][6:0] group_source_step;
    logic [5:0]            group_lane;
    logic [11:0]           group_page;
    logic [63:0]           group_start;
    logic [27:0]           group_read_offset;
    logic [27:0]           group_read_left;
    logic [11:0]           group_read_room;
    logic                  group_chained;
    logic                  group_fragment_start;
    logic                  group_entry_start;
    logic                  group_packet_start;
    logic                  group_packet_end;

    assign walk_ready = !group_valid || group_ready;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            group_valid <= 1'b0;
        end else if (walk_ready) begin
            group_valid <= walk_active;
        end
    end

    always_ff @(posedge clk) begin
        if (walk_fire) begin
            group_many <= whole_fits && (group_size != 3'd1);
            group_count <= whole_fits ? group_size : 3'd1;
            group_bytes <= whole_fits ? walk_remaining[7:0] : step_bytes;
            group_length <= walk_length[6:0];
            for (int k = 1; k < NFRAG; k++) begin
                group_source_step[k] <= walk_multiple[k][6:0];
            end
            group_lane <= lane;
            group_page <= walk_page;
            group_start <= walk_start;
            group_read_offset <= walk_offset - (walk_aligned_read ? {16'd0, walk_page} : 28'd0);
            group_read_room <= walk_aligned_read ? 12'd4095 : 12'd4095 - walk_page;
            if (walk_chained) begin
                group_read_left <= walk_range_end - walk_offset + (walk_aligned_read ? {16'd0, walk_page} : 28'd0)
                                 - 28'd1;
            end else begin
                group_read_left <= {16'd0, walk_remaining} - 28'd1;
            end
            group_chained <= walk_chained;
            group_fragment_start <= !walk_split;
            group_entry_start <= walk_entry_start;
            group_packet_start <= walk_entry_start && walk_first_entry;
            group_packet_end <= entry_done && walk_last_entry;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            request_done <= 1'b0;
        end else begin
            request_done <= walk_fire && entry_done && walk_last_entry;
        end
    end

    // Operation words and read request
    logic                  output_valid;
    logic                  output_ready;
    logic                  output_read;
    logic                  group_move;
    logic                  started;
    logic [11:0]           previous_page;
    logic                  previous_end_beat;
    logic [7:0]            packet_offset;

    logic                  new_read;
    logic [1:0]            advance;
    logic [7:0]            destination;
    logic [7:0]            total_bytes;
    logic [7:0]            end_position;
    logic [NFRAG-1:0][6:0] sources;
    logic [NFRAG-1:0][31:0] operations;
    logic [2:0]            operation_count;

    assign group_ready = !output_valid || output_ready;
    assign group_move = group_valid && group_ready;

    assign new_read = group_entry_start || (!group_chained && group_fragment_start) || (group_page < previous_page);
    assign destination = group_packet_start ? 8'd0 : packet_offset;

    always_comb begin
        sources[0] = {1'b0, group_lane};
        for (int j = 1; j < NFRAG; j++) begin
            sources[j] = {1'b0, group_lane} + group_source_step[j];
        end
    end

    always_comb begin
        if (!started) begin
            advance = 2'd0;
        end else if (new_read) begin
            advance = {1'b0, previous_end_beat} + 2'd1;
        end else begin
            advance = 2'(group_page[11:6] - previous_page[11:6]);
        end


        operations = '0;
        if (group_many) begin
            operation_count = group_count;
            total_bytes = 8'(group_count) * {1'b0, group_length};
            end_position = {2'd0, group_lane} + {1'b0, group_length} - 8'd1;
            for (int j = 0; j < NFRAG; j++) begin
                if (3'(j) < group_count) begin
                    operations[j][6:0] = sources[j];
                    operations[j][12:7] = 6'(group_length - 7'd1);
                    operations[j][20:13] = destination + 8'(j) * {1'b0, group_length};
                    if (3'(j) + 3'd1 == group_count) begin
                        end_position = {1'b0, sources[j]} + {1'b0, group_length} - 8'd1;
                    end
                end
            end
        end else begin
            operation_count = (group_bytes > 8'd64) ? 3'd2 : 3'd1;
            total_bytes = group_bytes;
            end_position = {2'd0, group_lane} + group_bytes - 8'd1;
            operations[0][6:0] = {1'b0, group_lane};
            operations[0][12:7] = (group_bytes > 8'd64) ? 6'd63 : 6'(group_bytes - 8'd1);
            operations[0][20:13] = destination;
            operations[1][6:0] = {1'b0, group_lane} + 7'd64;
            operations[1][12:7] = 6'(group_bytes - 8'd65);
            operations[1][20:13] = destination + 8'd64;
        end

        for (int j = 0; j < NFRAG; j++) begin
            if (3'(j) + 3'd1 == operation_count) begin
                operations[j][21] = 1'b1;
                operations[j][22] = group_packet_end;
            end
        end
        operations[0][24:23] = advance;

        // Group summary for the crossbar's issue loop, which would otherwise decode it from every operation
        operations[0][25] = end_position[6];
        operations[0][27:26] = 2'((destination + total_bytes - 8'd1) >> 6);
        operations[0][28] = group_packet_end;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            started <= 1'b0;
            output_valid <= 1'b0;
        end else begin
            if (group_move) begin
                started <= 1'b1;
            end
            if (group_ready) begin
                output_valid <= group_valid;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (group_move) begin
            previous_page <= group_page;
            previous_end_beat <= end_position[6];
            packet_offset <= destination + total_bytes;
            output_read <= new_read;
            write_ops <= operations;
            write_count <= operation_count;
            payload_address <= group_start + {36'd0, group_read_offset};
            payload_length <= (group_read_left < {16'd0, group_read_room}) ? group_read_left[11:0] : group_read_room;
        end
    end

    // Output to the fragment queue and the read-request port, together
    assign output_ready = write_room && (!output_read || payload_ready);
    assign write_valid = output_valid && output_ready;
    assign payload_valid = output_valid && output_read && write_room;

    assign idle = !fetch_active && !pending_valid && !arrive_valid && (queue_count == 3'd0) && !prep1_valid && !next_valid
               && !walk_active && !group_valid && !output_valid;

endmodule
