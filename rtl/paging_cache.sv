// Paging-structure cache of 64 sets by 4 ways of non-leaf entries.
module paging_cache
    import iommu_pkg::*;
#(
    parameter bit FIRST_LEVEL = 1'b1
) (
    input  logic                                          clk,
    input  logic                                          reset,
    input  logic                                          scan_en,
    input  logic                                          hold,

    // SLOT REQUESTS
    output logic                                          probe_ready,
    input  logic                                          probe_take,
    input  logic [SLOT_BITS-1:0]                          probe_slot,
    input  logic [15:0]                                   probe_did,
    input  logic [19:0]                                   probe_pasid,
    input  logic [47:12]                                  probe_address,
    output logic                                          fill_ready,
    input  logic                                          fill_take,
    input  logic [15:0]                                   fill_did,
    input  logic [19:0]                                   fill_pasid,
    input  logic [47:12]                                  fill_address,
    input  logic [2:0]                                    fill_level,
    input  logic [39:0]                                   fill_pointer,
    input  logic [3:0]                                    fill_permissions,
    input  logic [GENERATION_BITS-1:0]                    fill_generation,

    // RESULT AND FLUSH
    output probe_result_t                                 result,
    input  logic                                          flush,
    output logic [GENERATION_BITS-1:0]                    generation
);

    // WAY FORMAT
    typedef struct packed {
        logic [8:0]   unused;
        logic [3:0]   permissions;
        logic [39:0]  pointer;
        logic [47:12] address;
        logic [19:0]  pasid;
        logic [15:0]  did;
        logic [2:0]   level;
    } way_t;

    typedef struct packed {
        logic [2:0]   level;
        logic [15:0]  did;
        logic [19:0]  pasid;
        logic [47:12] address;
    } key_t;

    typedef struct packed {
        logic [15:0]  did;
        logic [19:0]  pasid;
        logic [47:12] address;
    } probe_t;

    // Each level owns its own sets: level 2 the upper 32, level 3 and level 4
    // 16 each, so a probe of one set reads one level.
    function automatic logic [5:0] set_of(input key_t key);
        logic [4:0] mix;
        mix = key.did[4:0] ^ key.pasid[4:0];
        case (key.level)
            3'd2: set_of = {1'b1, key.address[25:21] ^ mix};
            3'd3: set_of = {2'b01, key.address[33:30] ^ mix[3:0]};
            default: set_of = {2'b00, key.address[42:39] ^ mix[3:0]};
        endcase
    endfunction

    function automatic key_t masked_key(input logic [2:0] level, input logic [15:0] did,
                                        input logic [19:0] pasid, input logic [47:12] address);
        key_t key;
        key.level = level;
        key.did = did;
        key.pasid = FIRST_LEVEL ? pasid : 20'h0;
        key.address = address;
        case (level)
            3'd2: key.address[20:12] = '0;
            3'd3: key.address[29:12] = '0;
            default: key.address[38:12] = '0;
        endcase
        return key;
    endfunction

    function automatic logic way_matches(input way_t way, input key_t key);
        return {way.level, way.did, way.pasid, way.address} == key;
    endfunction

    // START FILTER
    // Two bit tables record what has been written since the last clear: a
    // region bit per 1 GB region hash for level-3 and level-2 entries, and a
    // block bit per 2 MB block hash for level-2 entries. A probe starts at
    // level 2 when both of its bits are set, at level 3 when its region bit
    // alone is set, and at level 4 otherwise. Fills of every walk kind set
    // the same bits, so the start never lies above a cached entry. The
    // domain hash is the upper half of both indexes, so that two domains
    // share bits only when their hashes agree.
    localparam int DOMAIN_BITS = 4;
    localparam int REGION_BITS = FIRST_LEVEL ? 2 : 3;
    localparam int BLOCK_BITS = FIRST_LEVEL ? 2 : 4;

    function automatic logic [DOMAIN_BITS-1:0] domain_hash(input logic [15:0] did, input logic [19:0] pasid);
        logic [7:0] mix;
        mix = did[7:0] ^ (FIRST_LEVEL ? pasid[7:0] : 8'h00);
        return mix[3:0] ^ mix[7:4];
    endfunction

    function automatic logic [REGION_BITS-1:0] region_hash(input logic [47:12] address);
        logic [REGION_BITS-1:0] hash;
        hash = '0;
        for (int b = 30; b < 48; b++) begin
            hash[(b - 30) % REGION_BITS] ^= address[b];
        end
        return hash;
    endfunction

    function automatic logic [BLOCK_BITS-1:0] block_hash(input logic [47:12] address);
        logic [BLOCK_BITS-1:0] hash;
        hash = '0;
        for (int b = 21; b < 48; b++) begin
            hash[(b - 21) % BLOCK_BITS] ^= address[b];
        end
        return hash;
    endfunction

    // MACROS
    logic         port_enable;
    logic         low_write;
    logic         high_write;
    logic [5:0]   port_address;
    logic [255:0] port_write_data;
    logic [255:0] low_read_data;
    logic [255:0] high_read_data;
    way_t [3:0]   read_way;

    sram_64x256 u_ram_low (
        .clk        (clk),
        .enable     (port_enable),
        .write      (low_write),
        .address    (port_address),
        .write_data (port_write_data),
        .read_data  (low_read_data)
    );

    sram_64x256 u_ram_high (
        .clk        (clk),
        .enable     (port_enable),
        .write      (high_write),
        .address    (port_address),
        .write_data (port_write_data),
        .read_data  (high_read_data)
    );

    assign read_way[0] = way_t'(low_read_data[127:0]);
    assign read_way[1] = way_t'(low_read_data[255:128]);
    assign read_way[2] = way_t'(high_read_data[127:0]);
    assign read_way[3] = way_t'(high_read_data[255:128]);

    logic [3:0]   way_valid [64];
    logic [2**(DOMAIN_BITS+REGION_BITS)-1:0] region_filled;
    logic [2**(DOMAIN_BITS+BLOCK_BITS)-1:0]  block_filled;

    // PROBE QUEUE
    logic                 compare_valid;
    logic [SLOT_BITS-1:0] compare_slot;
    key_t                 compare_key;
    logic                  queued_valid;
    logic [SLOT_BITS-1:0]  queued_slot;
    probe_t                queued_key;
    logic                  retry_valid;
    logic [SLOT_BITS-1:0]  retry_slot;
    key_t                  retry_key;
    logic                  probe_read;
    logic                  fill_port;

    // A probe whose compare may miss below level 4 keeps the queue from
    // reading, so at most one retry is ever waiting for the port.
    logic compare_may_retry;
    logic queue_read;

    assign compare_may_retry = compare_valid & (compare_key.level != 3'd4);

    assign probe_read = (retry_valid | (queued_valid & ~compare_may_retry)) & ~fill_port & ~hold;
    assign queue_read = probe_read & ~retry_valid;

    // The queue holds two probes, so the port's ready comes from a flop. The
    // grant to a slot at the far end of the strip then never waits for the
    // compare, retry and hold logic of the read.
    input_buffer #(
        .WIDTH (SLOT_BITS + $bits(probe_t))
    ) u_probe_queue (
        .clk        (clk),
        .reset      (reset),
        .in_valid   (probe_take),
        .in_data    ({probe_slot, probe_did, probe_pasid, probe_address}),
        .ready      (probe_ready),
        .head_valid (queued_valid),
        .head_data  ({queued_slot, queued_key}),
        .pop        (queue_read)
    );

    // START LEVEL
    // The filter is read in the read cycle to keep it off the slot chain in
    // front of queued_key.
    logic [DOMAIN_BITS-1:0] queued_domain;
    logic       queued_block;
    logic       queued_region;
    logic [2:0] queued_start;
    key_t       start_key;

    assign queued_domain = domain_hash(queued_key.did, queued_key.pasid);
    assign queued_block = block_filled[{queued_domain, block_hash(queued_key.address)}];
    assign queued_region = region_filled[{queued_domain, region_hash(queued_key.address)}];
    assign queued_start = (queued_block & queued_region) ? 3'd2 : (queued_region ? 3'd3 : 3'd4);
    assign start_key = masked_key(queued_start, queued_key.did, queued_key.pasid, queued_key.address);

    // PROBE COMPARE
    logic [3:0]           compare_hit;
    way_t                 hit_way;
    logic                 result_clock;
    logic                 result_valid;
    logic [SLOT_BITS-1:0] result_slot;
    logic                 result_hit;
    logic [2:0]           result_level;
    logic [39:0]          result_pointer;
    logic [3:0]           result_permissions;

    always_comb begin
        hit_way = read_way[0];
        for (int w = 0; w < 4; w++) begin
            compare_hit[w] = way_valid[set_of(compare_key)][w] & way_matches(read_way[w], compare_key);
        end
        for (int w = 3; w >= 0; w--) begin
            if (compare_hit[w]) begin
                hit_way = read_way[w];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            compare_valid <= 1'b0;
            retry_valid <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            compare_valid <= probe_read;
            if (probe_read && retry_valid) begin
                retry_valid <= 1'b0;
            end
            result_valid <= 1'b0;
            if (compare_valid) begin
                if ((|compare_hit) || (compare_key.level == 3'd4)) begin
                    result_valid <= 1'b1;
                end else begin
                    retry_valid <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (probe_read) begin
            compare_slot <= retry_valid ? retry_slot : queued_slot;
            compare_key <= retry_valid ? retry_key : start_key;
        end
        if (compare_valid && !(|compare_hit)) begin
            retry_slot <= compare_slot;
            retry_key <= masked_key(compare_key.level + 3'd1, compare_key.did, compare_key.pasid, compare_key.address);
        end
    end

    clock_gate u_result_gate (
        .clk       (clk),
        .enable    (compare_valid),
        .scan_en   (scan_en),
        .gated_clk (result_clock)
    );

    always_ff @(posedge result_clock) begin
        result_slot <= compare_slot;
        result_hit <= |compare_hit;
        result_level <= compare_key.level;
        result_pointer <= hit_way.pointer;
        result_permissions <= hit_way.permissions;
    end

    assign result.valid = result_valid;
    assign result.slot = result_slot;
    assign result.hit = result_hit;
    assign result.level = result_level;
    assign result.pointer = result_pointer;
    assign result.permissions = result_permissions;

    // FILL REGISTER
    typedef enum logic [1:0] {
        F_IDLE,
        F_READ,
        F_COMPARE,
        F_WRITE
    } fill_state_t;

    fill_state_t                fill_state;
    logic                       fill_load;
    logic                       pending_clock;
    key_t                       pending_key;
    logic [39:0]                pending_pointer;
    logic [3:0]                 pending_permissions;
    logic [GENERATION_BITS-1:0] pending_generation;
    logic [5:0]                 pending_set;
    logic [DOMAIN_BITS+REGION_BITS-1:0] pending_region;
    logic [DOMAIN_BITS+BLOCK_BITS-1:0]  pending_block;
    logic [5:0]                 fill_set;
    logic [3:0]                 fill_set_valid;
    logic                       fill_current;
    logic [3:0]                 duplicate;
    logic [1:0]                 chosen_victim;
    logic [1:0]                 victim;
    logic [1:0]                 replace_way;
    way_t                       kept_way;
    way_t                       new_way;

    assign fill_ready = (fill_state == F_IDLE);
    assign fill_load = fill_take;
    assign pending_set = set_of(pending_key);
    assign pending_region = {domain_hash(pending_key.did, pending_key.pasid), region_hash(pending_key.address)};
    assign pending_block = {domain_hash(pending_key.did, pending_key.pasid), block_hash(pending_key.address)};
    assign fill_current = (pending_generation == generation) & ~flush;
    assign fill_port = (fill_state == F_READ) | (fill_state == F_WRITE);

    clock_gate u_pending_gate (
        .clk       (clk),
        .enable    (fill_load),
        .scan_en   (scan_en),
        .gated_clk (pending_clock)
    );

    always_ff @(posedge pending_clock) begin
        pending_key <= masked_key(fill_level, fill_did, fill_pasid, fill_address);
        pending_pointer <= fill_pointer;
        pending_permissions <= fill_permissions;
        pending_generation <= fill_generation;
    end

    // The set and its valid flops are taken at the fill's read, so the
    // compare step starts from flops. Only a flush can change them before the
    // write, and a flush makes the fill stale.
    always_ff @(posedge clk) begin
        if (fill_state == F_READ) begin
            fill_set <= pending_set;
            fill_set_valid <= way_valid[pending_set];
        end
    end

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            duplicate[w] = fill_set_valid[w] & way_matches(read_way[w], pending_key);
        end
        chosen_victim = replace_way;
        for (int w = 3; w >= 0; w--) begin
            if (!fill_set_valid[w]) begin
                chosen_victim = 2'(w);
            end
        end
        new_way = '0;
        new_way.level = pending_key.level;
        new_way.did = pending_key.did;
        new_way.pasid = pending_key.pasid;
        new_way.address = pending_key.address;
        new_way.pointer = pending_pointer;
        new_way.permissions = pending_permissions;
    end

    // PORT SELECTION
    // A fill takes the port for its read and its write, and probes use
    // every other cycle.
    always_comb begin
        port_enable = 1'b0;
        low_write = 1'b0;
        high_write = 1'b0;
        port_address = set_of(retry_valid ? retry_key : start_key);
        port_write_data = victim[0] ? {new_way, kept_way} : {kept_way, new_way};
        if (fill_state == F_READ) begin
            port_enable = 1'b1;
            port_address = pending_set;
        end else if (fill_state == F_WRITE) begin
            port_enable = fill_current;
            low_write = ~victim[1];
            high_write = victim[1];
            port_address = fill_set;
        end else if (probe_read) begin
            port_enable = 1'b1;
        end
    end

    // FILL SEQUENCE
    always_ff @(posedge clk) begin
        if (reset) begin
            fill_state <= F_IDLE;
            replace_way <= 2'd0;
            generation <= '0;
            for (int s = 0; s < 64; s++) begin
                way_valid[s] <= 4'h0;
            end
            region_filled <= '0;
            block_filled <= '0;
        end else begin
            case (fill_state)
                F_IDLE: begin
                    if (fill_load) begin
                        fill_state <= F_READ;
                    end
                end
                F_READ: begin
                    fill_state <= F_COMPARE;
                end
                F_COMPARE: begin
                    if ((|duplicate) || !fill_current) begin
                        fill_state <= F_IDLE;
                    end else begin
                        way_valid[fill_set][chosen_victim] <= 1'b0;
                        victim <= chosen_victim;
                        kept_way <= read_way[{chosen_victim[1], ~chosen_victim[0]}];
                        replace_way <= replace_way + 2'd1;
                        fill_state <= F_WRITE;
                    end
                end
                default: begin
                    if (fill_current) begin
                        way_valid[fill_set][victim] <= 1'b1;
                        if (pending_key.level != 3'd4) begin
                            region_filled[pending_region] <= 1'b1;
                        end
                        if (pending_key.level == 3'd2) begin
                            block_filled[pending_block] <= 1'b1;
                        end
                    end
                    fill_state <= F_IDLE;
                end
            endcase

            if (flush) begin
                generation <= generation + GENERATION_BITS'(1);
                for (int s = 0; s < 64; s++) begin
                    way_valid[s] <= 4'h0;
                end
                region_filled <= '0;
                block_filled <= '0;
            end
        end
    end

endmodule
