// ============================================================================
// sdram_arbiter.sv
// Fixed-priority burst arbiter of the SDRAM clients
// ============================================================================

// Client 0 has the highest priority. A grant is held for the burst of its
// client and given up when the client has moved BURST words, or has dropped
// valid while another client waits.
module sdram_arbiter #(
    parameter int CLIENTS = 4,
    parameter int BURST   = 64
) (
    input  logic                          clk,
    input  logic                          rst_n,

    // Clients
    input  logic [CLIENTS-1:0]            client_valid,
    output logic [CLIENTS-1:0]            client_ready,
    input  logic [CLIENTS-1:0]            client_write,
    input  logic [CLIENTS-1:0][22:0]      client_address,
    input  logic [CLIENTS-1:0][31:0]      client_data,

    // Controller
    output logic                          req_valid,
    input  logic                          req_ready,
    output logic                          req_write,
    output logic [22:0]                   req_address,
    output logic [31:0]                   req_data,
    output logic [$clog2(CLIENTS)-1:0]    req_tag,
    output logic                          req_same_page
);

    localparam int TAG_BITS   = $clog2(CLIENTS);
    localparam int COUNT_BITS = $clog2(BURST + 1);
    localparam int ENTRY_BITS = 1 + 23 + 32 + TAG_BITS + 1;

    // ========================================================================
    // Grant
    // ========================================================================

    // The grant follows the client valids of the cycle before, and
    // client_ready is a flop. A client therefore sees no gate between its
    // ready and the arbiter state, at the cost of one idle cycle per switch.
    logic                  granted;
    logic [TAG_BITS-1:0]   grant;
    logic [CLIENTS-1:0]    valid_seen;
    logic [COUNT_BITS-1:0] burst_count;
    logic                  burst_last;
    logic                  room;
    logic                  fire;
    logic                  release_grant;
    logic                  granted_next;
    logic [TAG_BITS-1:0]   grant_next;

    assign fire          = |(client_valid & client_ready);
    // A client that pauses keeps its grant until another one waits, so a
    // stream with gaps does not pay for a new grant after every word.
    logic [CLIENTS-1:0] others;

    always_comb begin
        others        = valid_seen;
        others[grant] = 1'b0;
    end

    assign release_grant = !granted || (burst_last && client_ready == '0)
                        || (!valid_seen[grant] && others != '0);

    always_comb begin
        granted_next = granted;
        grant_next   = grant;
        if (release_grant) begin
            granted_next = 1'b0;
            for (int client = CLIENTS - 1; client >= 0; client--) begin
                if (valid_seen[client]) begin
                    granted_next = 1'b1;
                    grant_next   = TAG_BITS'(client);
                end
            end
        end
    end

    // Ready is given only while the count, with a word moved in this cycle,
    // stays inside the burst
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            granted      <= 1'b0;
            grant        <= '0;
            valid_seen   <= '0;
            burst_count  <= '0;
            burst_last   <= 1'b0;
            client_ready <= '0;
        end else begin
            granted    <= granted_next;
            grant      <= grant_next;
            valid_seen <= client_valid;

            if (release_grant)
                burst_count <= '0;
            else if (fire)
                burst_count <= burst_count + 1'b1;

            // Flag of burst_count >= BURST - 1, kept out of the grant path
            burst_last <= !release_grant && (burst_count >= COUNT_BITS'(BURST - 1)
                                             || (fire && burst_count == COUNT_BITS'(BURST - 2)));

            client_ready <= '0;
            if (granted_next && room && (release_grant || !burst_last))
                client_ready[grant_next] <= 1'b1;
        end
    end

    // ========================================================================
    // Request queue
    // ========================================================================

    // Four entries, so that a ready given on a level of one or less still
    // finds room for the word of this cycle and the next.
    logic [3:0][ENTRY_BITS-1:0] entry;
    logic [1:0]                 write_pointer;
    logic [1:0]                 read_pointer;
    logic [2:0]                 level;
    logic                       pop;

    assign room = level <= 3'd1 || (level == 3'd2 && pop);
    assign pop  = req_valid && req_ready;

    // A word is marked when its bank and row (address bits 22:9) equal those
    // of the word before it. The controller takes the words in order, so a
    // head that follows a taken head in the same row hits without a compare
    // of its own.
    logic [13:0] grant_page;
    logic [13:0] last_page;
    logic        same_page;

    // The page is shifted out of the whole element, because Icarus 13 takes
    // no part select of an element picked by a variable, not even by a loop
    // index.
    always_comb begin
        grant_page = '0;
        for (int client = 0; client < CLIENTS; client++)
            if (grant == TAG_BITS'(client))
                grant_page = 14'(client_address[client] >> 9);
    end

    assign same_page = grant_page == last_page;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            last_page <= '0;
        else if (fire)
            last_page <= grant_page;
    end

    always_ff @(posedge clk) begin
        if (fire)
            entry[write_pointer] <= {client_write[grant], client_address[grant], client_data[grant], grant, same_page};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            level         <= '0;
        end else begin
            if (fire)
                write_pointer <= write_pointer + 1'b1;
            if (pop)
                read_pointer <= read_pointer + 1'b1;
            if (fire && !pop)
                level <= level + 1'b1;
            else if (pop && !fire)
                level <= level - 1'b1;
        end
    end

    assign req_valid                                                  = level != '0;
    assign {req_write, req_address, req_data, req_tag, req_same_page} = entry[read_pointer];

endmodule
