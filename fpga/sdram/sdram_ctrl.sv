// ============================================================================
// sdram_ctrl.sv
// CL3 single-word SDR SDRAM controller
// ============================================================================

module sdram_ctrl (
    input  logic        clk,
    input  logic        rst_n,

    // Requests
    input  logic        req_valid,
    output logic        req_ready,
    input  logic        req_write,
    input  logic [22:0] req_address,
    input  logic [31:0] req_data,
    input  logic [1:0]  req_tag,
    input  logic        req_same_page,

    // Read data
    output logic        read_valid,
    output logic [31:0] read_data,
    output logic [1:0]  read_tag,

    output logic        ready,

    // PHY
    output logic        phy_cke,
    output logic        phy_cs_n,
    output logic        phy_ras_n,
    output logic        phy_cas_n,
    output logic        phy_we_n,
    output logic        phy_dqm,
    output logic [1:0]  phy_ba,
    output logic [11:0] phy_a,
    output logic [31:0] phy_dq_out,
    output logic        phy_dq_oe,
    input  logic [31:0] phy_dq_in
);

    // ========================================================================
    // Timing
    // ========================================================================

    localparam longint CLOCK_PS = 7500;

    // A step of SDRAM_PHASE shortens one sdram_clk period by 156.25 ps, and
    // it can fall inside any interval, so every minimum counts one step more.
    // The refresh period is a maximum and is rounded down instead.
    localparam longint PHASE_STEP_PS = 157;

    function automatic int cycles(input longint picoseconds);
        return int'((picoseconds + PHASE_STEP_PS + CLOCK_PS - 1) / CLOCK_PS);
    endfunction

    localparam int CAS_LATENCY      = 3;
    localparam int T_POWER_UP       = cycles(200_000_000);
    localparam int T_REFRESH        = int'(11_700_000 / CLOCK_PS);
    localparam int T_RCD            = cycles(15_000);
    localparam int T_RP             = cycles(15_000);
    localparam int T_RAS            = cycles(42_000);
    localparam int T_RC             = cycles(63_000);
    localparam int T_RFC            = cycles(70_000);
    localparam int T_RRD            = cycles(12_000);
    localparam int T_WR             = 2;
    localparam int T_MRD            = 2;
    localparam int INIT_REFRESHES   = 8;

    // A WRITE waits CL + 3 cycles after a READ. The DQ enable rises a cycle
    // before the WRITE, and it must not start inside the tHZ of 5.4 ns that
    // follows the last read word.
    localparam int READ_TO_WRITE    = CAS_LATENCY + 3;

    // Read data pass the command register, the PHY stage, the output cell,
    // CL + 1 edges to the capture in the input cell, and one fabric register.
    localparam int OUTPUT_STAGES    = 3;
    localparam int CAPTURE_EDGE     = CAS_LATENCY + 1;
    localparam int READ_PIPE        = OUTPUT_STAGES + CAPTURE_EDGE + 1;

    // BL1, sequential, CL3, single-location write burst
    localparam logic [11:0] MODE_REGISTER = 12'b00_1_00_011_0_000;

    // {cs_n, ras_n, cas_n, we_n}
    localparam logic [3:0] CMD_INHIBIT   = 4'b1111;
    localparam logic [3:0] CMD_NOP       = 4'b0111;
    localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
    localparam logic [3:0] CMD_READ      = 4'b0101;
    localparam logic [3:0] CMD_WRITE     = 4'b0100;
    localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
    localparam logic [3:0] CMD_REFRESH   = 4'b0001;
    localparam logic [3:0] CMD_MODE      = 4'b0000;

    // ========================================================================
    // Request queue
    // ========================================================================

    logic        head_valid;
    logic        head_write;
    logic [1:0]  head_bank;
    logic [3:0]  head_select;
    logic [11:0] head_row;
    logic [8:0]  head_column;
    logic [31:0] head_data;
    logic [1:0]  head_tag;
    logic        head_hit;
    logic        hit_now;
    logic        compare_hit;
    logic        compare_valid;
    logic        head_classified;
    logic        head_closed;

    logic        next_valid;
    logic        next_write;
    logic [22:0] next_address;
    logic [31:0] next_data;
    logic [1:0]  next_tag;

    logic        take;
    logic        request_fire;
    logic        refill;
    logic        next_same_page;

    assign req_ready    = !next_valid;
    assign request_fire = req_valid && req_ready;
    assign refill       = !head_valid || take;

    // ========================================================================
    // Command choice
    // ========================================================================

    // A READ or WRITE to the open row of the head leaves on the cycle it is
    // ready. Every other command is chosen a cycle ahead from registered
    // state and leaves only after a cycle without a command, so that the
    // choice never depends on a command issued in the same cycle.
    typedef enum logic [2:0] {
        INIT_POWER_UP,
        INIT_PRECHARGE,
        INIT_REFRESH,
        INIT_MODE,
        INIT_WAIT,
        RUNNING
    } init_state_t;

    init_state_t init_state;
    logic [14:0] init_count;
    logic        init_tick;
    logic [3:0]  init_refreshes;
    logic        running;
    logic        cke_enable;
    logic        rw_enable;

    logic [3:0]       bank_open;
    logic [3:0][11:0] bank_row;
    logic [3:0]       precharge_ok;
    logic [3:0]       active_ok;
    logic [3:0]       rc_done;
    logic [3:0]       rp_done;
    logic             rfc_done;
    logic             rrd_done;
    logic [3:0][1:0]  rcd_count;
    logic             head_rcd_ok;
    logic [1:0]       head_rcd_count;
    logic             turn_done;

    logic        refresh_pending;
    logic        predict_valid;
    logic [1:0]  predict_bank;
    logic [3:0]  predict_select;
    logic [11:0] predict_row;

    logic        slow_valid;
    logic [3:0]  slow_command;
    logic [1:0]  slow_bank;
    logic [11:0] slow_row;
    logic        slow_head;
    logic        slow_is_active;
    logic        slow_is_refresh;
    logic [3:0]  slow_bank_select;
    logic [3:0]  slow_precharge_mask;
    logic        quiet;

    logic        rw_go;
    logic        slow_go;
    logic        head_command;
    logic [3:0]  init_command;
    logic [11:0] init_address;
    logic [11:0] slow_address;

    always_comb begin
        init_command = CMD_NOP;
        init_address = '0;
        case (init_state)
            INIT_PRECHARGE: begin
                init_command = CMD_PRECHARGE;
                init_address = 12'h400;
            end
            INIT_REFRESH:
                init_command = CMD_REFRESH;
            INIT_MODE: begin
                init_command = CMD_MODE;
                init_address = MODE_REGISTER;
            end
            default: ;
        endcase
    end

    // A registered command wins over a READ or WRITE. It needs a cycle
    // without a command before it, so it never breaks into a stream, and the
    // bank timers then depend on flops and one gate only. rw_go leaves
    // running out of its copy of slow_go, because rw_enable rises a cycle
    // after running and falls only with the reset.
    assign slow_go      = running && slow_valid && quiet;
    assign rw_go        = rw_enable && hit_now && head_rcd_ok && (!head_write || turn_done) && !(slow_valid && quiet);
    assign take         = rw_go;
    assign head_command = slow_go && slow_head;

    // ------------------------------------------------------------------------
    // Registered choice of the other commands
    // ------------------------------------------------------------------------

    // The bank of the head and the predicted bank are also held one-hot, so
    // that each bank flag is picked by an AND-OR and not by a multiplexer.
    logic head_miss;
    logic any_open;
    logic head_active_ok;
    logic head_precharge_ok;
    logic predict_active_ok;
    logic predict_free;

    assign head_miss         = head_valid && head_classified && !hit_now;
    assign any_open          = bank_open != '0;
    assign head_active_ok    = |(head_select & rc_done & rp_done) && rfc_done && rrd_done;
    assign head_precharge_ok = |(head_select & precharge_ok);
    assign predict_active_ok = |(predict_select & ~bank_open & rc_done & rp_done) && rfc_done && rrd_done;
    assign predict_free      = !(head_valid && (|(head_select & predict_select) || !hit_now));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slow_valid   <= 1'b0;
            slow_command <= CMD_NOP;
            slow_bank    <= '0;
            slow_row     <= '0;
            slow_head    <= 1'b0;
            slow_address <= '0;
            quiet        <= 1'b0;
        end else begin
            quiet <= !(rw_go || slow_go || init_tick);

            // Refresh closes every bank first
            if (refresh_pending) begin
                slow_valid   <= any_open ? &precharge_ok : &active_ok;
                slow_command <= any_open ? CMD_PRECHARGE : CMD_REFRESH;

            // Head that misses its bank
            end else if (head_miss) begin
                slow_valid   <= head_closed ? head_active_ok : head_precharge_ok;
                slow_command <= head_closed ? CMD_ACTIVE : CMD_PRECHARGE;

            // Next bank of the last stream, while the head needs no command
            end else begin
                slow_valid   <= predict_valid && predict_active_ok && predict_free;
                slow_command <= CMD_ACTIVE;
            end

            // Bank, row and address follow only the branch, because they
            // are used only with slow_valid. This keeps the multiplexers off
            // the long condition of slow_valid. A refresh sends bank and
            // address 0, because the head entry may never have been written
            // and an unknown would reach the pins.
            slow_head <= head_miss && !refresh_pending;
            if (refresh_pending) begin
                slow_bank <= '0;
                slow_row  <= head_row;
            end else if (head_miss) begin
                slow_bank <= head_bank;
                slow_row  <= head_row;
            end else begin
                slow_bank <= predict_bank;
                slow_row  <= predict_row;
            end

            if (refresh_pending)
                slow_address <= any_open ? 12'h400 : 12'h000;
            else if (head_miss)
                slow_address <= head_closed ? head_row : 12'h000;
            else
                slow_address <= predict_row;
        end
    end

    // Decoded copies of the registered choice, so that the bank timers see a
    // single gate after the issue decision.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slow_is_active      <= 1'b0;
            slow_is_refresh     <= 1'b0;
            slow_bank_select    <= '0;
            slow_precharge_mask <= '0;
        end else begin
            slow_is_active      <= 1'b0;
            slow_is_refresh     <= 1'b0;
            slow_bank_select    <= head_select;
            slow_precharge_mask <= '0;
            if (refresh_pending) begin
                slow_is_refresh     <= !any_open;
                slow_precharge_mask <= {4{any_open}};
            end else if (head_miss) begin
                slow_is_active      <= head_closed;
                slow_precharge_mask <= head_closed ? 4'b0000 : head_select;
            end else begin
                slow_is_active   <= 1'b1;
                slow_bank_select <= predict_select;
            end
        end
    end

    logic [3:0] issue_active;
    logic [3:0] issue_precharge;
    logic [3:0] issue_write;
    logic       issue_read;
    logic       issue_refresh;
    logic       init_precharge;
    logic       init_refresh;

    assign init_precharge  = init_tick && init_state == INIT_PRECHARGE;
    assign init_refresh    = init_tick && init_state == INIT_REFRESH;
    assign issue_active    = {4{slow_go && slow_is_active}} & slow_bank_select;
    assign issue_precharge = ({4{slow_go}} & slow_precharge_mask) | {4{init_precharge}};
    assign issue_write     = {4{rw_go && head_write}} & head_select;
    assign issue_read      = rw_go && !head_write;
    assign issue_refresh   = (slow_go && slow_is_refresh) || init_refresh;

    // ========================================================================
    // Initialization and refresh timer
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_state     <= INIT_POWER_UP;
            init_count     <= 15'(T_POWER_UP - 1);
            init_tick      <= 1'b0;
            init_refreshes <= '0;
            running        <= 1'b0;
            cke_enable     <= 1'b0;
        end else begin
            cke_enable <= 1'b1;
            init_tick  <= init_count == 15'd1 && init_state != RUNNING;
            if (init_count != '0)
                init_count <= init_count - 1'b1;

            if (init_state == INIT_POWER_UP && init_count == '0) begin
                init_state <= INIT_PRECHARGE;
                init_count <= 15'd1;
            end
            if (init_tick) begin
                case (init_state)
                    INIT_PRECHARGE: begin
                        init_state <= INIT_REFRESH;
                        init_count <= 15'(T_RP - 1);
                    end
                    INIT_REFRESH: begin
                        init_count     <= 15'(T_RFC - 1);
                        init_refreshes <= init_refreshes + 1'b1;
                        if (init_refreshes == 4'(INIT_REFRESHES - 1))
                            init_state <= INIT_MODE;
                    end
                    INIT_MODE: begin
                        init_state <= INIT_WAIT;
                        init_count <= 15'(T_MRD - 1);
                    end
                    INIT_WAIT: begin
                        init_state <= RUNNING;
                        running    <= 1'b1;
                    end
                    default: ;
                endcase
            end
        end
    end

    // The level seen by the clients and the core is a flop of its own, a
    // cycle behind running, so that its loads across the die do not pull
    // the copy that the command logic reads away from it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ready <= 1'b0;
        else
            ready <= running;
    end

    // The request is periodic from the end of initialization, so a late
    // refresh never delays the next request.
    logic [10:0] refresh_timer;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refresh_timer   <= '0;
            refresh_pending <= 1'b0;
        end else if (running) begin
            if (refresh_timer == 11'(T_REFRESH - 1)) begin
                refresh_timer   <= '0;
                refresh_pending <= 1'b1;
            end else begin
                refresh_timer <= refresh_timer + 1'b1;
                if (issue_refresh)
                    refresh_pending <= 1'b0;
            end
        end
    end

    // READ and WRITE are enabled from a flop that falls with refresh_pending
    // and rises a cycle after it clears or after running rises. The late rise
    // costs no cycle, because no bank is open then, so no head can hit.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rw_enable <= 1'b0;
        else
            rw_enable <= running && !refresh_pending && refresh_timer != 11'(T_REFRESH - 1);
    end

    // ========================================================================
    // Bank state and timers
    // ========================================================================

    // One down-counter per constraint, each loaded by a single command, keeps
    // the logic behind the command choice shallow.
    logic [3:0]      bank_active;
    logic [3:0]      bank_precharge;
    logic [3:0]      bank_write;
    logic [3:0][2:0] ras_count;
    logic [3:0][3:0] rc_count;
    logic [3:0][1:0] rp_count;
    logic [3:0][1:0] wr_count;
    logic [3:0]      ras_done;
    logic [3:0]      wr_done;
    logic [3:0]      rfc_count;
    logic [1:0]      rrd_count;
    logic [2:0]      turn_count;

    assign bank_active    = issue_active;
    assign bank_precharge = issue_precharge;
    assign bank_write     = issue_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_open  <= '0;
            bank_row   <= '0;
            rcd_count  <= '0;
            ras_count  <= '0;
            rc_count   <= '0;
            rp_count   <= '0;
            wr_count   <= '0;
            ras_done   <= '1;
            rc_done    <= '1;
            rp_done    <= '1;
            wr_done    <= '1;
            rfc_count  <= '0;
            rrd_count  <= '0;
            turn_count <= '0;
            rfc_done   <= 1'b1;
            rrd_done   <= 1'b1;
            turn_done  <= 1'b1;
        end else begin
            for (int bank = 0; bank < 4; bank++) begin
                if (bank_active[bank]) begin
                    bank_open[bank] <= 1'b1;
                    bank_row[bank]  <= slow_row;
                    rcd_count[bank] <= 2'(T_RCD - 1);
                    ras_count[bank] <= 3'(T_RAS - 1);
                    rc_count[bank]  <= 4'(T_RC - 1);
                    ras_done[bank]  <= 1'b0;
                    rc_done[bank]   <= 1'b0;
                end else begin
                    if (rcd_count[bank] != '0)
                        rcd_count[bank] <= rcd_count[bank] - 1'b1;
                    if (ras_count[bank] != '0)
                        ras_count[bank] <= ras_count[bank] - 1'b1;
                    if (rc_count[bank] != '0)
                        rc_count[bank] <= rc_count[bank] - 1'b1;
                    ras_done[bank] <= ras_count[bank] <= 3'd1;
                    rc_done[bank]  <= rc_count[bank] <= 4'd1;
                end

                if (bank_precharge[bank]) begin
                    bank_open[bank] <= 1'b0;
                    rp_count[bank]  <= 2'(T_RP - 1);
                    rp_done[bank]   <= 1'b0;
                end else begin
                    if (rp_count[bank] != '0)
                        rp_count[bank] <= rp_count[bank] - 1'b1;
                    rp_done[bank] <= rp_count[bank] <= 2'd1;
                end

                if (bank_write[bank]) begin
                    wr_count[bank] <= 2'(T_WR - 1);
                    wr_done[bank]  <= 1'b0;
                end else begin
                    if (wr_count[bank] != '0)
                        wr_count[bank] <= wr_count[bank] - 1'b1;
                    wr_done[bank] <= wr_count[bank] <= 2'd1;
                end
            end

            if (issue_refresh) begin
                rfc_count <= 4'(T_RFC - 1);
                rfc_done  <= 1'b0;
            end else begin
                if (rfc_count != '0)
                    rfc_count <= rfc_count - 1'b1;
                rfc_done <= rfc_count <= 4'd1;
            end

            if (issue_active != '0) begin
                rrd_count <= 2'(T_RRD - 1);
                rrd_done  <= 1'b0;
            end else begin
                if (rrd_count != '0)
                    rrd_count <= rrd_count - 1'b1;
                rrd_done <= rrd_count <= 2'd1;
            end

            if (issue_read) begin
                turn_count <= 3'(READ_TO_WRITE - 1);
                turn_done  <= 1'b0;
            end else begin
                if (turn_count != '0)
                    turn_count <= turn_count - 1'b1;
                turn_done <= turn_count <= 3'd1;
            end
        end
    end

    assign precharge_ok = ras_done & wr_done;
    assign active_ok    = rc_done & rp_done & {4{rfc_done && rrd_done}};

    // ========================================================================
    // Queue and head state
    // ========================================================================

    logic [3:0] row_equal;
    logic [1:0] head_bank_rcd;

    always_comb begin
        head_bank_rcd = '0;
        for (int bank = 0; bank < 4; bank++) begin
            row_equal[bank] = bank_row[bank] == head_row;
            head_bank_rcd   = head_bank_rcd | ({2{head_select[bank]}} & rcd_count[bank]);
        end
    end

    // The compare of a new head with the open row of its bank lands in a
    // flop outside the head state, and hit_now merges it into head_hit on
    // the next cycle. This keeps the compare off the take path.
    assign hit_now = head_hit || (compare_valid && compare_hit);

    always_ff @(posedge clk)
        compare_hit <= (head_select & bank_open & row_equal) != '0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid      <= 1'b0;
            head_hit        <= 1'b0;
            head_classified <= 1'b0;
            head_closed     <= 1'b0;
            head_rcd_ok     <= 1'b0;
            head_rcd_count  <= '0;
            next_valid      <= 1'b0;
            compare_valid   <= 1'b0;
        end else begin
            head_hit      <= hit_now;
            compare_valid <= 1'b0;

            if (head_rcd_count != '0)
                head_rcd_count <= head_rcd_count - 1'b1;
            head_rcd_ok <= head_rcd_count <= 2'd1;

            // Load. A head only hits at once when it follows a taken head in
            // the same bank and row, and take selects last.
            if (refill) begin
                head_valid      <= next_valid || request_fire;
                head_hit        <= take && (next_valid ? next_same_page : request_fire && req_same_page);
                head_classified <= 1'b0;
                head_rcd_count  <= '0;
                head_rcd_ok     <= 1'b1;
                next_valid      <= 1'b0;
            end else begin
                if (request_fire)
                    next_valid <= 1'b1;

                // Classify a new head against its bank
                if (!hit_now && !head_classified) begin
                    head_classified <= 1'b1;
                    head_closed     <= (head_select & bank_open) == '0;
                    compare_valid   <= 1'b1;
                    head_rcd_count  <= head_bank_rcd - 2'(head_bank_rcd != '0);
                    head_rcd_ok     <= head_bank_rcd <= 2'd1;
                end

                if (head_command && issue_active != '0) begin
                    head_hit       <= 1'b1;
                    head_rcd_count <= 2'(T_RCD - 1);
                    head_rcd_ok    <= 1'b0;
                end
                if (head_command && issue_precharge != '0)
                    head_closed <= 1'b1;
            end

            // Any other ACTIVE or PRECHARGE may touch the bank of the head
            // in the cycle it is classified, so the head is looked at again.
            if ((issue_active != '0 || issue_precharge != '0) && !head_command && running) begin
                head_classified <= 1'b0;
                if (issue_precharge != '0) begin
                    head_hit      <= 1'b0;
                    compare_valid <= 1'b0;
                end
            end
        end
    end

    // refill is the enable alone and next_valid the only select, so that the
    // take decision reaches the clock enables and not the data inputs.
    always_ff @(posedge clk) begin
        if (refill) begin
            if (next_valid) begin
                {head_row, head_bank, head_column} <= next_address;
                head_select                        <= 4'b0001 << next_address[10:9];
                head_write                         <= next_write;
                head_data                          <= next_data;
                head_tag                           <= next_tag;
            end else begin
                {head_row, head_bank, head_column} <= req_address;
                head_select                        <= 4'b0001 << req_address[10:9];
                head_write                         <= req_write;
                head_data                          <= req_data;
                head_tag                           <= req_tag;
            end
        end
        if (!refill && request_fire) begin
            next_address   <= req_address;
            next_write     <= req_write;
            next_data      <= req_data;
            next_tag       <= req_tag;
            next_same_page <= req_same_page;
        end
    end

    // ========================================================================
    // Next-bank prediction
    // ========================================================================

    // A linear stream leaves for the next bank every 512 words, so that
    // bank's row is opened while the current one still streams.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            predict_valid  <= 1'b0;
            predict_bank   <= '0;
            predict_select <= 4'b0001;
            predict_row    <= '0;
        end else if (take) begin
            predict_valid               <= 1'b1;
            {predict_row, predict_bank} <= {head_row, head_bank} + 1'b1;
            predict_select              <= {head_select[2:0], head_select[3]};
        end else if ((issue_active != '0 && !head_command) || issue_precharge == 4'b1111) begin
            predict_valid <= 1'b0;
        end
    end

    // ========================================================================
    // Command register
    // ========================================================================

    // The register has no reset of its own. The placer puts it near the pins,
    // and the reset net would cross the die to reach it. In reset its inputs
    // give CKE low, COMMAND INHIBIT and no drive, so it follows a cycle after
    // the reset asserts and a command already launched still completes. CS#
    // is high until initialization ends, because with NOP alone it would be
    // constant and lose its IOLOGIC flop.
    always_ff @(posedge clk) begin
        phy_cke <= cke_enable;

        // The address and bank do not wait for the READ or WRITE decision,
        // because they are ignored with a NOP.
        if (!running)
            {phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n} <= init_tick ? init_command : CMD_INHIBIT;
        else if (slow_go)
            {phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n} <= slow_command;
        else if (rw_go)
            {phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n} <= head_write ? CMD_WRITE : CMD_READ;
        else
            {phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n} <= CMD_NOP;

        // An empty head holds the last bank and address, so no unknown
        // value from an unused queue entry reaches the pins.
        if (!running)
            phy_ba <= '0;
        else if (slow_go)
            phy_ba <= slow_bank;
        else if (head_valid)
            phy_ba <= head_bank;

        if (!running)
            phy_a <= init_address;
        else if (slow_go)
            phy_a <= slow_address;
        else if (head_valid)
            phy_a <= {3'b000, head_column};
        phy_dq_oe <= issue_write != '0;

        // Masked between a READ and a waiting WRITE. DQM acts on read data
        // two cycles later, so it is raised only once the last READ is two
        // cycles old.
        phy_dqm <= turn_count != '0 && turn_count <= 3'(READ_TO_WRITE - 2);
    end

    always_ff @(posedge clk)
        phy_dq_out <= head_data;

    // ========================================================================
    // Read return
    // ========================================================================

    logic [READ_PIPE-1:0]      return_valid;
    logic [READ_PIPE-1:0][1:0] return_tag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_valid <= '0;
            return_tag   <= '0;
        end else begin
            return_valid <= {return_valid[READ_PIPE-2:0], issue_read};
            return_tag   <= {return_tag[READ_PIPE-2:0], head_tag};
        end
    end

    always_ff @(posedge clk)
        read_data <= phy_dq_in;

    assign read_valid = return_valid[READ_PIPE-1];
    assign read_tag   = return_tag[READ_PIPE-1];

    // ========================================================================
    // Simulation checks
    // ========================================================================

`ifndef SYNTHESIS
    // A head loaded on a take hits on the arbiter's same-row mark alone. The
    // mark is right only while the words are taken in queue order.
    logic [22:0] marked_address;
    logic [1:0]  marked_bank;
    logic        marked;

    assign marked_address = next_valid ? next_address : req_address;
    assign marked_bank    = marked_address[10:9];
    assign marked         = next_valid ? next_same_page : request_fire && req_same_page;

    always @(posedge clk) begin
        if (rw_enable)
            assert (running)
            else $error("sdram_ctrl: READ and WRITE enabled before initialization ends");

        if (take && marked)
            assert (bank_open[marked_bank] && bank_row[marked_bank] == marked_address[22:11])
            else $error("sdram_ctrl: word %06h marked same-row, bank %0d open %b on row %03h",
                        marked_address, marked_bank, bank_open[marked_bank], bank_row[marked_bank]);
    end
`endif

endmodule
