// PASID cache of 128 sets by 2 ways, keyed by source ID and PASID.
module pasid_cache
    import iommu_pkg::*;
(
    input  logic                       clk,
    input  logic                       reset,
    input  logic                       scan_en,
    input  logic                       phase,

    // LOOKUP
    input  logic                       lookup_valid,
    input  logic [15:0]                lookup_sid,
    input  logic [19:0]                lookup_pasid,
    output logic                       result_due,
    output logic                       due_hit,
    output pasid_entry_t               due_entry,

    // FILL
    input  logic                       fill_valid,
    input  logic [15:0]                fill_sid,
    input  logic [19:0]                fill_pasid,
    input  pasid_entry_t             fill_entry,
    input  logic [GENERATION_BITS-1:0] fill_generation,
    output logic                       fill_ready,

    // FLUSH
    input  logic                       flush,
    output logic [GENERATION_BITS-1:0] generation
);

    typedef enum logic [1:0] {
        F_IDLE,
        F_COMPARE,
        F_WRITE
    } fill_state_t;

    logic [1:0]  way_valid [128];
    logic [63:0] tag_read_data;
    logic [127:0] entry_read_data;

    // MACRO PORTS
    // Lookups take the tag macro in phase 1 and the entry macro in phase 0.
    // Fills take the other phase of each, so a lookup never waits.
    logic        tag_enable;
    logic        tag_write;
    logic [6:0]  tag_address;
    logic [63:0] tag_write_data;
    logic        entry_enable;
    logic        entry_write;
    logic [7:0]  entry_address;
    logic [127:0] entry_write_data;

    sram_128x64 u_tag_ram (
        .clk        (clk),
        .enable     (tag_enable),
        .write      (tag_write),
        .address    (tag_address),
        .write_data (tag_write_data),
        .read_data  (tag_read_data)
    );

    sram_256x128 u_entry_ram (
        .clk        (clk),
        .enable     (entry_enable),
        .write      (entry_write),
        .address    (entry_address),
        .write_data (entry_write_data),
        .read_data  (entry_read_data)
    );

    // LOOKUP PIPELINE
    logic        compare_valid;
    logic [15:0] compare_sid;
    logic [19:0] compare_pasid;
    logic [6:0]  compare_set;
    logic [31:0] compare_tag;
    logic [1:0]  compare_hit;
    logic        entry_valid;
    logic        entry_hit;

    // The set bits of the PASID follow from the set and the source ID, so
    // the tag keeps only PASID bits 19:7.
    assign compare_set = compare_sid[6:0] ^ compare_pasid[6:0];
    assign compare_tag = {3'b000, compare_sid, compare_pasid[19:7]};
    assign compare_hit[0] = way_valid[compare_set][0] & (tag_read_data[31:0] == compare_tag);
    assign compare_hit[1] = way_valid[compare_set][1] & (tag_read_data[63:32] == compare_tag);

    always_ff @(posedge clk) begin
        if (reset) begin
            compare_valid <= 1'b0;
            entry_valid <= 1'b0;
        end else begin
            compare_valid <= lookup_valid;
            entry_valid <= compare_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (lookup_valid) begin
            compare_sid <= lookup_sid;
            compare_pasid <= lookup_pasid;
        end
        entry_hit <= |compare_hit;
    end

    // The result is registered by the entry fill path, which also carries the
    // held beats to the slots.
    assign result_due = entry_valid;
    assign due_hit = entry_hit;
    assign due_entry = pasid_entry_t'(entry_read_data[$bits(pasid_entry_t)-1:0]);

    // FILL REGISTER
    fill_state_t                fill_state;
    logic                       pending;
    logic [15:0]                pending_sid;
    logic [19:0]                pending_pasid;
    pasid_entry_t             pending_entry;
    logic [GENERATION_BITS-1:0] pending_generation;
    logic                       pending_clock;
    logic [6:0]                 pending_set;
    logic [31:0]                pending_tag;
    logic                       victim;
    logic [31:0]                kept_tag;
    logic                       replace_way;
    logic                       fill_current;
    logic                       fill_duplicate;
    logic                       chosen_victim;
    logic [1:0]                 fill_set_valid;

    assign fill_ready = ~pending;
    assign pending_set = pending_sid[6:0] ^ pending_pasid[6:0];
    assign pending_tag = {3'b000, pending_sid, pending_pasid[19:7]};
    assign fill_current = (pending_generation == generation) & ~flush;
    assign fill_duplicate = (fill_set_valid[0] & (tag_read_data[31:0] == pending_tag))
                          | (fill_set_valid[1] & (tag_read_data[63:32] == pending_tag));
    assign chosen_victim = ~fill_set_valid[0] ? 1'b0 : (~fill_set_valid[1] ? 1'b1 : replace_way);

    // The set's valid flops are taken with the fill's tag read, so the
    // compare step starts from flops. Only a flush can change them before
    // the compare, and a flush makes the fill stale.
    always_ff @(posedge clk) begin
        if ((fill_state == F_IDLE) && !phase) begin
            fill_set_valid <= way_valid[pending_set];
        end
    end

    clock_gate u_pending_gate (
        .clk       (clk),
        .enable    (fill_valid & fill_ready),
        .scan_en   (scan_en),
        .gated_clk (pending_clock)
    );

    always_ff @(posedge pending_clock) begin
        pending_sid <= fill_sid;
        pending_pasid <= fill_pasid;
        pending_entry <= fill_entry;
        pending_generation <= fill_generation;
    end

    // PORT SELECTION
    always_comb begin
        tag_enable = 1'b0;
        tag_write = 1'b0;
        tag_address = lookup_sid[6:0] ^ lookup_pasid[6:0];
        tag_write_data = victim ? {pending_tag, kept_tag} : {kept_tag, pending_tag};
        entry_enable = 1'b0;
        entry_write = 1'b0;
        entry_address = {compare_set, compare_hit[1]};
        entry_write_data = 128'(pending_entry);
        if (phase) begin
            tag_enable = lookup_valid;
            if (fill_state == F_COMPARE) begin
                entry_enable = ~fill_duplicate & fill_current;
                entry_write = 1'b1;
                entry_address = {pending_set, chosen_victim};
            end
        end else begin
            entry_enable = compare_valid & (|compare_hit);
            if ((fill_state == F_IDLE) && pending) begin
                tag_enable = 1'b1;
                tag_address = pending_set;
            end else if (fill_state == F_WRITE) begin
                tag_enable = fill_current;
                tag_write = 1'b1;
                tag_address = pending_set;
            end
        end
    end

    // FILL SEQUENCE
    // The victim's valid bit drops in the cycle its entry is written, and
    // rises with the tag write, so no lookup pairs an old tag with a new entry.
    always_ff @(posedge clk) begin
        if (reset) begin
            fill_state <= F_IDLE;
            pending <= 1'b0;
            replace_way <= 1'b0;
            generation <= '0;
            for (int s = 0; s < 128; s++) begin
                way_valid[s] <= 2'b00;
            end
        end else begin
            if (fill_valid && fill_ready) begin
                pending <= 1'b1;
            end

            case (fill_state)
                F_IDLE: begin
                    if (pending && !phase) begin
                        fill_state <= F_COMPARE;
                    end
                end
                F_COMPARE: begin
                    if (fill_duplicate || !fill_current) begin
                        pending <= 1'b0;
                        fill_state <= F_IDLE;
                    end else begin
                        way_valid[pending_set][chosen_victim] <= 1'b0;
                        victim <= chosen_victim;
                        kept_tag <= chosen_victim ? tag_read_data[31:0] : tag_read_data[63:32];
                        replace_way <= ~replace_way;
                        fill_state <= F_WRITE;
                    end
                end
                default: begin
                    if (fill_current) begin
                        way_valid[pending_set][victim] <= 1'b1;
                    end
                    pending <= 1'b0;
                    fill_state <= F_IDLE;
                end
            endcase

            if (flush) begin
                generation <= generation + GENERATION_BITS'(1);
                for (int s = 0; s < 128; s++) begin
                    way_valid[s] <= 2'b00;
                end
            end
        end
    end

endmodule
