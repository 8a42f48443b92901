// Central fill path that distils context and PASID-entry beats.
module entry_fill
    import iommu_pkg::*;
(
    input  logic                                           clk,
    input  logic                                           reset,
    input  logic                                           scan_en,
    input  logic                                           phase,

    // BEAT FROM THE READ BUFFER
    input  logic                                           beat_valid,
    input  logic [SLOT_BITS-1:0]                           beat_slot,
    input  logic                                           beat_pasid,
    input  logic [191:0]                                   beat_data,
    input  logic [1:0]                                     beat_response,
    output logic                                           beat_take,

    // SLOT STATE
    input  entry_key_t                                     beat_key,

    // LOOKUP RESULTS AT THE ENTRY READ
    input  logic                                           lookup_due,
    input  logic [SLOT_BITS-1:0]                           lookup_slot,
    input  logic                                           context_hit,
    input  context_entry_t                                 context_entry,
    input  logic                                           pasid_hit,
    input  pasid_entry_t                                   pasid_entry,

    // RESULTS TO THE SLOTS
    output entry_result_t                                  entry_result,

    // CACHE FILLS
    output logic                                           context_fill_valid,
    output logic [15:0]                                    context_fill_sid,
    output context_entry_t                                 context_fill_entry,
    output logic [GENERATION_BITS-1:0]                     context_fill_generation,
    input  logic                                           context_fill_ready,
    output logic                                           pasid_fill_valid,
    output logic [15:0]                                    pasid_fill_sid,
    output logic [19:0]                                    pasid_fill_pasid,
    output pasid_entry_t                                   pasid_fill_entry,
    output logic [GENERATION_BITS-1:0]                     pasid_fill_generation,
    input  logic                                           pasid_fill_ready
);

    // DISTIL
    context_entry_t beat_context;
    pasid_entry_t   beat_entry;
    logic           beat_present;
    logic           beat_error;
    logic [2:0]     beat_width;
    logic [1:0]     beat_first_mode;
    logic           beat_first_type;
    logic           beat_unsupported;
    logic [7:0]     beat_fault;
    logic           beat_fill;

    assign beat_present = beat_data[0];
    assign beat_error = beat_response[1];
    assign beat_width = beat_data[4:2];
    assign beat_first_mode = beat_data[131:130];

    assign beat_context.pasid_enable = beat_data[3];
    assign beat_context.directory_size = beat_data[11:9];
    assign beat_context.directory_pointer = beat_data[51:12];

    assign beat_entry.pgtt = beat_data[8:6];
    assign beat_entry.did = beat_data[79:64];
    assign beat_entry.supervisor_enable = beat_data[128];
    assign beat_entry.second_pointer = beat_data[51:12];
    assign beat_entry.first_pointer = beat_data[179:140];

    assign beat_first_type = (beat_entry.pgtt == PGTT_FIRST) | (beat_entry.pgtt == PGTT_NESTED);
    assign beat_unsupported = ((beat_entry.pgtt == 3'd0) || (beat_entry.pgtt > PGTT_PASS))
                            | (beat_first_type & (beat_first_mode != 2'd0))
                            | (((beat_entry.pgtt == PGTT_SECOND) | (beat_entry.pgtt == PGTT_NESTED)) & (beat_width != 3'd2));

    always_comb begin
        beat_fault = FAULT_NONE;
        if (beat_error) begin
            beat_fault = FAULT_STRUCTURE_ERROR;
        end else if (!beat_present) begin
            beat_fault = beat_pasid ? FAULT_PASID_ENTRY_NOT_PRESENT : FAULT_CONTEXT_NOT_PRESENT;
        end else if (beat_pasid && beat_unsupported) begin
            beat_fault = FAULT_PASID_ENTRY_INVALID;
        end
    end

    // The slot chain selects beat_key by the beat's slot, decoded as the beat
    // entered the read buffer.
    assign beat_fill = (beat_fault == FAULT_NONE)
                     & (beat_pasid ? beat_key.pasid_allowed : beat_key.context_allowed);

    // HELD BEAT
    logic                       held_valid;
    logic                       held_delivered;
    logic                       held_fill;
    logic                       held_pasid;
    logic [SLOT_BITS-1:0]       held_slot;
    logic [7:0]                 held_fault;
    logic                       held_present;
    context_entry_t             held_context;
    pasid_entry_t               held_entry;
    logic [15:0]                held_sid;
    logic [19:0]                held_key_pasid;
    logic [GENERATION_BITS-1:0] held_generation;
    logic                       held_clock;
    logic                       held_valid_next;
    logic                       held_delivered_next;
    logic                       delivering;
    logic                       filling;

    assign beat_take = beat_valid & ~held_valid;
    assign filling = held_valid & held_fill & (held_pasid ? pasid_fill_ready : context_fill_ready);

    clock_gate u_held_gate (
        .clk       (clk),
        .enable    (beat_take),
        .scan_en   (scan_en),
        .gated_clk (held_clock)
    );

    always_ff @(posedge held_clock) begin
        held_pasid <= beat_pasid;
        held_slot <= beat_slot;
        held_fault <= beat_fault;
        held_present <= beat_present & ~beat_error;
        held_context <= beat_context;
        held_entry <= beat_entry;
        held_sid <= beat_key.sid;
        held_key_pasid <= beat_key.pasid;
        held_generation <= beat_pasid ? beat_key.pasid_generation : beat_key.context_generation;
    end

    always_comb begin
        held_valid_next = held_valid;
        held_delivered_next = held_delivered;
        if (beat_take) begin
            held_valid_next = 1'b1;
            held_delivered_next = 1'b0;
        end else begin
            if (delivering) begin
                held_delivered_next = 1'b1;
            end
            if ((held_delivered || delivering) && (!held_fill || filling)) begin
                held_valid_next = 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            held_valid <= 1'b0;
            held_delivered <= 1'b0;
            held_fill <= 1'b0;
        end else begin
            held_valid <= held_valid_next;
            held_delivered <= held_delivered_next;
            if (beat_take) begin
                held_fill <= beat_fill;
            end else if (filling) begin
                held_fill <= 1'b0;
            end
        end
    end

    // RESULT REGISTER
    // Deliveries use phase 1 cycles, because lookup results use phase 0. The
    // result bus runs the length of the slot column, so it starts from flops.
    // They take a lookup result from the entry macros as they are read, and
    // a held beat in the cycle before its delivery.
    entry_result_t result_next;
    logic          delivering_next;
    logic          result_clock;

    assign delivering_next = held_valid_next & ~held_delivered_next & ~phase;

    always_comb begin
        result_next.valid = lookup_due | delivering_next;
        if (lookup_due) begin
            result_next.slot = lookup_slot;
            result_next.context_valid = context_hit;
            result_next.context_entry = context_entry;
            result_next.pasid_valid = pasid_hit;
            result_next.pasid_entry = pasid_entry;
            result_next.fault = FAULT_NONE;
        end else if (beat_take) begin
            result_next.slot = beat_slot;
            result_next.context_valid = ~beat_pasid & (beat_fault == FAULT_NONE);
            result_next.context_entry = beat_context;
            result_next.pasid_valid = beat_pasid & beat_present & ~beat_error;
            result_next.pasid_entry = beat_entry;
            result_next.fault = beat_fault;
        end else begin
            result_next.slot = held_slot;
            result_next.context_valid = ~held_pasid & (held_fault == FAULT_NONE);
            result_next.context_entry = held_context;
            result_next.pasid_valid = held_pasid & held_present;
            result_next.pasid_entry = held_entry;
            result_next.fault = held_fault;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            delivering <= 1'b0;
            entry_result.valid <= 1'b0;
        end else begin
            delivering <= delivering_next;
            entry_result.valid <= result_next.valid;
        end
    end

    clock_gate u_result_gate (
        .clk       (clk),
        .enable    (result_next.valid),
        .scan_en   (scan_en),
        .gated_clk (result_clock)
    );

    always_ff @(posedge result_clock) begin
        entry_result.slot <= result_next.slot;
        entry_result.context_valid <= result_next.context_valid;
        entry_result.context_entry <= result_next.context_entry;
        entry_result.pasid_valid <= result_next.pasid_valid;
        entry_result.pasid_entry <= result_next.pasid_entry;
        entry_result.fault <= result_next.fault;
    end

    assign context_fill_valid = held_valid & held_fill & ~held_pasid;
    assign context_fill_sid = held_sid;
    assign context_fill_entry = held_context;
    assign context_fill_generation = held_generation;
    assign pasid_fill_valid = held_valid & held_fill & held_pasid;
    assign pasid_fill_sid = held_sid;
    assign pasid_fill_pasid = held_key_pasid;
    assign pasid_fill_entry = held_entry;
    assign pasid_fill_generation = held_generation;

endmodule
