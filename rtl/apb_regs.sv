// APB slave of the engine's registers, and every crossing between apb_clk and core_clk.
// Transfers take no wait state: read data, ready and error are registered in the setup phase, so each leaves
// from a register next to its pin. Enable and flush cross as synchronized levels, the committed table base as
// held data, idle and the core's reset state as synchronized levels, and each error class as a four-phase
// handshake.
module apb_regs (
    input  logic        pclk,
    input  logic        preset_n,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    input  logic        scan_en,

    input  logic        clk,
    input  logic        core_reset_n,
    output logic        core_enable,
    output logic        core_flush,
    output logic [63:0] table_base,
    input  logic        core_idle,
    input  logic [3:0]  core_error_event
);

    localparam logic [11:0] ADDR_CTRL = 12'h000;
    localparam logic [11:0] ADDR_STATUS = 12'h004;
    localparam logic [11:0] ADDR_ERROR = 12'h008;
    localparam logic [11:0] ADDR_BASE_LO = 12'h00C;
    localparam logic [11:0] ADDR_BASE_HI = 12'h010;

    // APB phases
    logic setup_phase;
    logic access_write;

    assign setup_phase = apb_psel && !apb_penable;
    assign access_write = apb_psel && apb_penable && apb_pready && apb_pwrite;

    logic write_ctrl;
    logic write_error;
    logic write_base_lo;
    logic write_base_hi;

    assign write_ctrl = access_write && (apb_paddr == ADDR_CTRL);
    assign write_error = access_write && (apb_paddr == ADDR_ERROR);
    assign write_base_lo = access_write && (apb_paddr == ADDR_BASE_LO);
    assign write_base_hi = access_write && (apb_paddr == ADDR_BASE_HI);

    // Control register
    logic ctrl_enable;
    logic ctrl_flush;

    always_ff @(posedge pclk) begin
        if (!preset_n) begin
            ctrl_enable <= 1'b0;
            ctrl_flush <= 1'b0;
        end else if (write_ctrl) begin
            ctrl_enable <= apb_pwdata[0];
            ctrl_flush <= apb_pwdata[1];
        end
    end

    // Table base, gated; the gate opens during reset so the defaults load
    logic base_lo_clk;
    logic base_hi_clk;
    logic [31:9] base_low;
    logic [31:0] base_high;

    clock_gate base_lo_gate (
        .clk        (pclk),
        .enable     (write_base_lo || !preset_n),
        .test_enable(scan_en),
        .gated_clk  (base_lo_clk)
    );

    clock_gate base_hi_gate (
        .clk        (pclk),
        .enable     (write_base_hi || !preset_n),
        .test_enable(scan_en),
        .gated_clk  (base_hi_clk)
    );

    always_ff @(posedge base_lo_clk) begin
        if (!preset_n) begin
            base_low <= '0;
        end else begin
            base_low <= apb_pwdata[31:9];
        end
    end

    always_ff @(posedge base_hi_clk) begin
        if (!preset_n) begin
            base_high <= '0;
        end else begin
            base_high <= apb_pwdata;
        end
    end

    // Committed base, loaded by the write that raises ENABLE
    // It has no reset, and nothing else loads it, so the core, which samples it at every rising edge of the
    // enable that it sees (also when a core reset ends with ENABLE high), only ever gets a base written as a
    // whole and committed at least two clk cycles earlier.
    logic commit_base;
    logic commit_clk;
    logic [63:9] base_committed;

    assign commit_base = write_ctrl && apb_pwdata[0] && !ctrl_enable;

    clock_gate commit_gate (
        .clk        (pclk),
        .enable     (commit_base),
        .test_enable(scan_en),
        .gated_clk  (commit_clk)
    );

    always_ff @(posedge commit_clk) begin
        base_committed <= {base_high, base_low};
    end

    assign table_base = {base_committed, 9'd0};

    // Levels into the core
    sync_2ff enable_sync (
        .clk    (clk),
        .reset_n(core_reset_n),
        .d      (ctrl_enable),
        .q      (core_enable)
    );

    sync_2ff flush_sync (
        .clk    (clk),
        .reset_n(core_reset_n),
        .d      (ctrl_flush),
        .q      (core_flush)
    );

    // Levels into the APB domain
    logic status_idle;
    logic status_core_reset;
    logic status_enabled;

    sync_2ff idle_sync (
        .clk    (pclk),
        .reset_n(preset_n),
        .d      (core_idle),
        .q      (status_idle)
    );

    // The in-reset level, so that an APB reset alone reads CORE_RESET 0
    sync_2ff core_reset_sync (
        .clk    (pclk),
        .reset_n(preset_n),
        .d      (!core_reset_n),
        .q      (status_core_reset)
    );

    sync_2ff enabled_sync (
        .clk    (pclk),
        .reset_n(preset_n),
        .d      (core_enable),
        .q      (status_enabled)
    );

    // Error handshakes, core side
    logic [3:0] error_pending;
    logic [3:0] error_request;
    logic [3:0] error_acknowledge;
    logic [3:0] acknowledge_seen;
    logic [3:0] request_seen;

    for (genvar class_index = 0; class_index < 4; class_index++) begin : g_error
        logic start;

        assign start = !error_request[class_index]
                    && !acknowledge_seen[class_index]
                    && (error_pending[class_index] || core_error_event[class_index]);

        always_ff @(posedge clk) begin
            if (!core_reset_n) begin
                error_pending[class_index] <= 1'b0;
                error_request[class_index] <= 1'b0;
            end else begin
                error_pending[class_index] <= !start && (error_pending[class_index] || core_error_event[class_index]);
                if (start) begin
                    error_request[class_index] <= 1'b1;
                end else if (acknowledge_seen[class_index]) begin
                    error_request[class_index] <= 1'b0;
                end
            end
        end

        sync_2ff acknowledge_sync (
            .clk    (clk),
            .reset_n(core_reset_n),
            .d      (error_acknowledge[class_index]),
            .q      (acknowledge_seen[class_index])
        );

        sync_2ff request_sync (
            .clk    (pclk),
            .reset_n(preset_n),
            .d      (error_request[class_index]),
            .q      (request_seen[class_index])
        );

        always_ff @(posedge pclk) begin
            if (!preset_n) begin
                error_acknowledge[class_index] <= 1'b0;
            end else begin
                error_acknowledge[class_index] <= request_seen[class_index];
            end
        end
    end

    // Error register, APB side; a new event wins over a clear in the same cycle
    logic [3:0] error_status;
    logic [3:0] error_arrival;

    assign error_arrival = request_seen & ~error_acknowledge;

    always_ff @(posedge pclk) begin
        if (!preset_n) begin
            error_status <= '0;
        end else begin
            error_status <= (error_status & ~({4{write_error}} & apb_pwdata[3:0])) | error_arrival;
        end
    end

    // Read data and response, registered in the setup phase
    logic [31:0] read_value;
    logic address_valid;

    always_comb begin
        read_value = '0;
        address_valid = 1'b1;
        case (apb_paddr)
            ADDR_CTRL: read_value = {30'd0, ctrl_flush, ctrl_enable};
            ADDR_STATUS: read_value = {29'd0, status_enabled, status_core_reset, status_idle};
            ADDR_ERROR: read_value = {28'd0, error_status};
            ADDR_BASE_LO: read_value = {base_low, 9'd0};
            ADDR_BASE_HI: read_value = base_high;
            default: address_valid = 1'b0;
        endcase
    end

    always_ff @(posedge pclk) begin
        if (!preset_n) begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
        end else begin
            apb_pready <= setup_phase;
            apb_pslverr <= setup_phase && !address_valid;
        end
    end

    always_ff @(posedge pclk) begin
        if (setup_phase) begin
            apb_prdata <= read_value;
        end
    end

endmodule
