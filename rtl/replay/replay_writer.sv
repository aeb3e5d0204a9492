// ============================================================================
// replay_writer.sv
// Replayed firing image into sample SRAM port B
// ============================================================================

module replay_writer (
    input  logic             clk,
    input  logic             clk_enable,
    input  logic             rst_core_n,

    // Line control
    input  logic             start,
    input  logic             cancel,
    output logic             active,
    output logic             replay_clean,

    // Image words from the replay FIFO, bits 15:12 and 31:28 repeat the sign
    input  logic             replay_valid,
    output logic             replay_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]      replay_data,
    /* verilator lint_on UNUSEDSIGNAL */

    // Write of one channel pair, held until granted
    output logic             write_pending,
    output logic [3:0]       write_pair,
    output logic [9:0]       write_addr,
    output logic [1:0][35:0] write_data,
    input  logic             write_grant
);

    localparam int PAIRS = 16;

    logic             running;
    logic             last_taken;
    logic [3:0]       pair;
    logic [1:0]       slot;
    logic [9:0]       word;
    logic             take;
    logic             final_word;
    logic [23:0]      first_hold  [PAIRS];
    logic [23:0]      second_hold [PAIRS];
    logic [1:0][11:0] sample;

    // Words after the last one, and stale words left by an abandoned line,
    // are drained while the writer is idle so the next line starts aligned.
    // The clean pulse keeps the gate open for the edge that clears it
    assign active     = running || replay_clean;
    assign final_word = pair == 4'd15 && slot == 2'd2 && word == 10'd1023;

    // ========================================================================
    // Input slice
    // ========================================================================

    // Two entries keep replay_ready and the word seen by the writer on
    // registers, because the replay FIFO is placed far from the writer. A
    // word that arrives while the writer is idle is dropped, as is anything
    // left in the slice.
    logic [1:0]       slice_count;
    logic [1:0][23:0] slice_sample;
    logic             slice_push;

    assign replay_ready = !running || slice_count != 2'd2;
    assign slice_push   = running && replay_valid && slice_count != 2'd2;
    assign take         = running && slice_count != 2'd0 && !last_taken && (!write_pending || write_grant);
    assign sample       = slice_sample[0];

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n)
            slice_count <= '0;
        else if (clk_enable)
            slice_count <= running ? slice_count + 2'(slice_push) - 2'(take) : 2'd0;
    end

    always_ff @(posedge clk) begin
        if (clk_enable) begin
            if (take)
                slice_sample[0] <= slice_sample[1];
            if (slice_push)
                slice_sample[slice_count - 2'(take)] <= {replay_data[27:16], replay_data[11:0]};
        end
    end

    // ========================================================================
    // Word position
    // ========================================================================

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            running      <= 1'b0;
            last_taken   <= 1'b0;
            pair         <= '0;
            slot         <= '0;
            word         <= '0;
            replay_clean <= 1'b0;
        end else if (clk_enable) begin
            replay_clean <= 1'b0;

            if (cancel) begin
                running    <= 1'b0;
                last_taken <= 1'b0;
            end else if (start) begin
                running    <= 1'b1;
                last_taken <= 1'b0;
                pair       <= '0;
                slot       <= '0;
                word       <= '0;
            end else begin
                if (take) begin
                    pair <= pair + 4'd1;
                    if (pair == 4'd15) begin
                        slot <= slot == 2'd2 ? 2'd0 : slot + 2'd1;
                        if (slot == 2'd2)
                            word <= word + 10'd1;
                    end
                    if (final_word)
                        last_taken <= 1'b1;
                end

                // The line is clean once its last pair is in the SRAM
                if (last_taken && write_pending && write_grant) begin
                    running      <= 1'b0;
                    last_taken   <= 1'b0;
                    replay_clean <= 1'b1;
                end
            end
        end
    end

    // ========================================================================
    // Sample holds
    // ========================================================================

    // Pairs arrive in order on every slot, so each hold is a 16-entry shift
    // register whose oldest entry belongs to the pair of the current word. It
    // also shifts on slot 2 to bring the next pair forward. The holds shift
    // a cycle after the take, from registered strobes, so the take decode
    // does not reach the enables of every hold flop.
    logic             shift_first;
    logic             shift_second;
    logic [1:0][11:0] shift_sample;

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            shift_first  <= 1'b0;
            shift_second <= 1'b0;
        end else if (clk_enable) begin
            shift_first  <= take && slot != 2'd1;
            shift_second <= take && slot != 2'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (clk_enable && take)
            shift_sample <= sample;
    end

    always_ff @(posedge clk) begin
        if (clk_enable && shift_first) begin
            first_hold[0] <= shift_sample;
            for (int i = 1; i < PAIRS; i++)
                first_hold[i] <= first_hold[i-1];
        end
        if (clk_enable && shift_second) begin
            second_hold[0] <= shift_sample;
            for (int i = 1; i < PAIRS; i++)
                second_hold[i] <= second_hold[i-1];
        end
    end

    // A shift still pending from the previous take leaves the entry of the
    // current pair one place short of the end
    logic [23:0] first_entry;
    logic [23:0] second_entry;

    assign first_entry  = shift_first  ? first_hold[PAIRS-2]  : first_hold[PAIRS-1];
    assign second_entry = shift_second ? second_hold[PAIRS-2] : second_hold[PAIRS-1];

    // ========================================================================
    // Pair write
    // ========================================================================

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            write_pending <= 1'b0;
        end else if (clk_enable) begin
            if (cancel || start)
                write_pending <= 1'b0;
            else if (take && slot == 2'd2)
                write_pending <= 1'b1;
            else if (write_grant)
                write_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (clk_enable && take && slot == 2'd2) begin
            write_pair    <= pair;
            write_addr    <= word;
            write_data[0] <= {sample[0], second_entry[11:0], first_entry[11:0]};
            write_data[1] <= {sample[1], second_entry[23:12], first_entry[23:12]};
        end
    end

endmodule
