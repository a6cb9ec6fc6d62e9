// Gather datatype engine, top level
module gather_engine #(
    parameter int NFRAG = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,

    input  logic         wr_valid,
    output logic         wr_ready,
    input  logic [127:0] wr_data,

    output logic         rreq_valid,
    input  logic         rreq_ready,
    output logic [95:0]  rreq_data,

    input  logic         rd_tvalid,
    output logic         rd_tready,
    input  logic [511:0] rd_tdata,
    input  logic [63:0]  rd_tkeep,
    input  logic         rd_tlast,
    input  logic [7:0]   rd_tid,

    output logic         tx_tvalid,
    input  logic         tx_tready,
    output logic [511:0] tx_tdata,
    output logic [63:0]  tx_tkeep,
    output logic         tx_tlast,

    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // Resets
    logic core_reset_n;
    logic apb_reset_n;

    reset_sync core_reset_sync (
        .clk        (clk),
        .reset_in_n (rst_n),
        .reset_out_n(core_reset_n)
    );

    reset_sync apb_reset_sync (
        .clk        (pclk),
        .reset_in_n (presetn),
        .reset_out_n(apb_reset_n)
    );

    // Registers
    logic        core_enable;
    logic        core_flush;
    logic [63:0] table_base;
    logic        core_idle;
    logic [3:0]  core_error_event;
    logic        register_pready;

    apb_regs registers (
        .pclk            (pclk),
        .preset_n        (apb_reset_n),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (register_pready),
        .apb_pslverr     (apb_pslverr),
        .scan_en         (scan_en),
        .clk             (clk),
        .core_reset_n    (core_reset_n),
        .core_enable     (core_enable),
        .core_flush      (core_flush),
        .table_base      (table_base),
        .core_idle       (core_idle),
        .core_error_event(core_error_event)
    );

    // Work queue
    logic        queue_wr_ready;
    logic        request_error;
    logic        lookup_valid;
    logic [15:0] lookup_handle;
    logic        lookup_done;
    logic [4:0]  lookup_slot;
    logic [31:0] held_slots;
    logic        request_valid;
    logic [4:0]  request_slot;
    logic [1:0]  request_index;
    logic        request_take;
    logic        request_done;
    logic [1:0]  base_index;
    logic [63:0] base_read;
    logic        queue_idle;

    work_queue queue (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .enable          (core_enable),
        .wr_valid        (wr_valid),
        .wr_ready        (queue_wr_ready),
        .wr_data         (wr_data),
        .request_error   (request_error),
        .lookup_valid    (lookup_valid),
        .lookup_handle   (lookup_handle),
        .lookup_done     (lookup_done),
        .lookup_slot     (lookup_slot),
        .held_slots      (held_slots),
        .request_valid   (request_valid),
        .request_slot    (request_slot),
        .request_index   (request_index),
        .request_base_low(),
        .request_take    (request_take),
        .request_done    (request_done),
        .base_index      (base_index),
        .base_read       (base_read),
        .idle            (queue_idle)
    );

    // Interval cache
    logic [31:0]  list_end_known;
    logic [191:0] list_end_index;
    logic         refill_read_valid;
    logic [63:0]  refill_read_address;
    logic [4:0]   refill_read_slot;
    logic         refill_read_ready;
    logic         refill_valid;
    logic [511:0] refill_data;
    logic         refill_last;
    logic [4:0]   refill_slot;
    logic         refill_drop;
    logic         refill_ready;
    logic         refill_check_valid;
    logic [4:0]   refill_check_slot;
    logic         refill_check_queued;
    logic         refill_check_fail;
    logic         entry_read_valid;
    logic [4:0]   entry_read_slot;
    logic [5:0]   entry_read_index;
    logic         entry_read_grant;
    logic [63:0]  entry_read_data;
    logic         cache_tag_error;
    logic         cache_idle;

    interval_cache cache (
        .clk                (clk),
        .reset_n            (core_reset_n),
        .enable             (core_enable),
        .flush              (core_flush),
        .table_base         (table_base),
        .lookup_valid       (lookup_valid),
        .lookup_handle      (lookup_handle),
        .lookup_done        (lookup_done),
        .lookup_slot        (lookup_slot),
        .held_slots         (held_slots),
        .refill_read_valid  (refill_read_valid),
        .refill_read_address(refill_read_address),
        .refill_read_slot   (refill_read_slot),
        .refill_read_ready  (refill_read_ready),
        .refill_valid       (refill_valid),
        .refill_data        (refill_data),
        .refill_last        (refill_last),
        .refill_slot        (refill_slot),
        .refill_drop        (refill_drop),
        .refill_ready       (refill_ready),
        .refill_check_valid (refill_check_valid),
        .refill_check_slot  (refill_check_slot),
        .refill_check_queued(refill_check_queued),
        .refill_check_fail  (refill_check_fail),
        .entry_read_valid   (entry_read_valid),
        .entry_read_slot    (entry_read_slot),
        .entry_read_index   (entry_read_index),
        .entry_read_grant   (entry_read_grant),
        .entry_read_data    (entry_read_data),
        .list_end_known     (list_end_known),
        .list_end_index     (list_end_index),
        .tag_error          (cache_tag_error),
        .idle               (cache_idle)
    );

    // Run expander
    logic                  payload_valid;
    logic [63:0]           payload_address;
    logic [11:0]           payload_length;
    logic                  payload_ready;
    logic                  write_valid;
    logic [2:0]            write_count;
    logic [NFRAG*32-1:0]   write_ops;
    logic                  write_room;
    logic                  list_error;
    logic                  expander_idle;

    run_expander #(.NFRAG(NFRAG)) expander (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .request_valid   (request_valid),
        .request_slot    (request_slot),
        .request_index   (request_index),
        .request_take    (request_take),
        .request_done    (request_done),
        .base_index      (base_index),
        .base_read       (base_read),
        .entry_read_valid(entry_read_valid),
        .entry_read_slot (entry_read_slot),
        .entry_read_index(entry_read_index),
        .entry_read_grant(entry_read_grant),
        .entry_read_data (entry_read_data),
        .list_end_known  (list_end_known),
        .list_end_index  (list_end_index),
        .payload_valid   (payload_valid),
        .payload_address (payload_address),
        .payload_length  (payload_length),
        .payload_ready   (payload_ready),
        .write_valid     (write_valid),
        .write_count     (write_count),
        .write_ops       (write_ops),
        .write_room      (write_room),
        .list_error      (list_error),
        .idle            (expander_idle)
    );

    // Read-request port
    logic        payload_done;
    logic        port_rreq_valid;
    logic        port_idle;

    read_request_port read_port (
        .clk                (clk),
        .reset_n            (core_reset_n),
        .payload_valid      (payload_valid),
        .payload_address    (payload_address),
        .payload_length     (payload_length),
        .payload_ready      (payload_ready),
        .refill_read_valid  (refill_read_valid),
        .refill_read_address(refill_read_address),
        .refill_read_slot   (refill_read_slot),
        .refill_read_ready  (refill_read_ready),
        .payload_done       (payload_done),
        .rreq_valid         (port_rreq_valid),
        .rreq_ready         (rreq_ready),
        .rreq_data          (rreq_data),
        .idle               (port_idle)
    );

    // Fragment queue
    logic                  group_valid;
    logic [NFRAG*32-1:0]   group_ops;
    logic [NFRAG-1:0]      group_mask;
    logic                  group_take;
    logic                  next_advance_valid;
    logic [1:0]            next_advance;
    logic                  fragment_queue_empty;

    fragment_queue #(.NFRAG(NFRAG)) operations (
        .clk               (clk),
        .reset_n           (core_reset_n),
        .test_enable       (scan_en),
        .write_valid       (write_valid),
        .write_count       (write_count),
        .write_ops         (write_ops),
        .write_room        (write_room),
        .group_valid       (group_valid),
        .group_ops         (group_ops),
        .group_mask        (group_mask),
        .group_take        (group_take),
        .next_advance_valid(next_advance_valid),
        .next_advance      (next_advance),
        .empty             (fragment_queue_empty)
    );

    // Input buffer and window
    logic          buffer_rd_tready;
    logic          buffer_tag_error;
    logic          keep_error;
    logic [1023:0] window;
    logic [1:0]    window_valid;
    logic          window_advance;
    logic          buffer_idle;

    input_buffer buffer (
        .clk                (clk),
        .reset_n            (core_reset_n),
        .test_enable        (scan_en),
        .rd_tvalid          (rd_tvalid),
        .rd_tready          (buffer_rd_tready),
        .rd_tdata           (rd_tdata),
        .rd_tkeep           (rd_tkeep),
        .rd_tlast           (rd_tlast),
        .rd_tid             (rd_tid),
        .refill_valid       (refill_valid),
        .refill_ready       (refill_ready),
        .refill_data        (refill_data),
        .refill_last        (refill_last),
        .refill_slot        (refill_slot),
        .refill_drop        (refill_drop),
        .refill_check_valid (refill_check_valid),
        .refill_check_slot  (refill_check_slot),
        .refill_check_queued(refill_check_queued),
        .refill_check_fail  (refill_check_fail),
        .payload_done       (payload_done),
        .tag_error          (buffer_tag_error),
        .keep_error         (keep_error),
        .window             (window),
        .window_valid       (window_valid),
        .window_advance     (window_advance),
        .idle               (buffer_idle)
    );

    // Crossbar
    logic crossbar_tx_tvalid;
    logic crossbar_idle;

    crossbar #(.NFRAG(NFRAG)) packer (
        .clk               (clk),
        .reset_n           (core_reset_n),
        .test_enable       (scan_en),
        .group_valid       (group_valid),
        .group_ops         (group_ops),
        .group_mask        (group_mask),
        .group_take        (group_take),
        .next_advance_valid(next_advance_valid),
        .next_advance      (next_advance),
        .window            (window),
        .window_valid      (window_valid),
        .window_advance    (window_advance),
        .tx_tvalid         (crossbar_tx_tvalid),
        .tx_tready         (tx_tready),
        .tx_tdata          (tx_tdata),
        .tx_tkeep          (tx_tkeep),
        .tx_tlast          (tx_tlast),
        .idle              (crossbar_idle)
    );

    // Idle and error events
    always_ff @(posedge clk) begin
        if (!core_reset_n) begin
            core_idle <= 1'b0;
            core_error_event <= 4'd0;
        end else begin
            core_idle <= queue_idle && cache_idle && expander_idle && port_idle && fragment_queue_empty
                      && buffer_idle && crossbar_idle;
            core_error_event <= {request_error, keep_error, buffer_tag_error || cache_tag_error, list_error};
        end
    end

    // Handshake outputs drop at the assertion of their reset, without waiting for a clock
    assign wr_ready = queue_wr_ready && rst_n;
    assign rreq_valid = port_rreq_valid && rst_n;
    assign rd_tready = buffer_rd_tready && rst_n;
    assign tx_tvalid = crossbar_tx_tvalid && rst_n;
    assign apb_pready = register_pready && presetn;

    // Scan chains are stitched in the layout
    assign scan_out = 16'd0;

endmodule
