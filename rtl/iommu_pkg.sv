// Shared parameters, constants and bus types of the translation unit.
package iommu_pkg;

    // SIZES
    parameter int WALK_SLOTS = 12;
    parameter int SLOT_BITS = $clog2(WALK_SLOTS);
    parameter int NEAR_SLOTS = WALK_SLOTS / 2;
    parameter int GENERATION_BITS = 4;

    // Flush generation counts, one per cache
    localparam int GENERATION_CONTEXT = 0;
    localparam int GENERATION_PASID = 1;
    localparam int GENERATION_FIRST = 2;
    localparam int GENERATION_SECOND = 3;

    // AXI IDS
    localparam logic [4:0] ID_PAGE_REQUEST = 5'd30;
    localparam logic [4:0] ID_QUEUE = 5'd31;

    localparam logic [1:0] RESP_OKAY = 2'd0;
    localparam logic [1:0] RESP_EXOKAY = 2'd1;

    // FAULT REASONS
    localparam logic [7:0] FAULT_NONE = 8'h00;
    localparam logic [7:0] FAULT_ROOT_NOT_PRESENT = 8'h01;
    localparam logic [7:0] FAULT_CONTEXT_NOT_PRESENT = 8'h02;
    localparam logic [7:0] FAULT_PASID_NOT_ENABLED = 8'h03;
    localparam logic [7:0] FAULT_PASID_TOO_LARGE = 8'h04;
    localparam logic [7:0] FAULT_DIRECTORY_NOT_PRESENT = 8'h05;
    localparam logic [7:0] FAULT_PASID_ENTRY_NOT_PRESENT = 8'h06;
    localparam logic [7:0] FAULT_PASID_ENTRY_INVALID = 8'h07;
    localparam logic [7:0] FAULT_SUPERVISOR = 8'h08;
    localparam logic [7:0] FAULT_FIRST_NOT_PRESENT = 8'h10;
    localparam logic [7:0] FAULT_FIRST_LARGE_TOP = 8'h11;
    localparam logic [7:0] FAULT_NOT_CANONICAL = 8'h12;
    localparam logic [7:0] FAULT_FIRST_WRITE = 8'h13;
    localparam logic [7:0] FAULT_FIRST_EXECUTE = 8'h14;
    localparam logic [7:0] FAULT_FIRST_USER = 8'h15;
    localparam logic [7:0] FAULT_SECOND_NOT_PRESENT = 8'h18;
    localparam logic [7:0] FAULT_GUEST_ADDRESS = 8'h19;
    localparam logic [7:0] FAULT_SECOND_READ = 8'h1A;
    localparam logic [7:0] FAULT_SECOND_WRITE = 8'h1B;
    localparam logic [7:0] FAULT_SECOND_EXECUTE = 8'h1C;
    localparam logic [7:0] FAULT_SECOND_LARGE_TOP = 8'h1D;
    localparam logic [7:0] FAULT_NO_MONITOR = 8'h20;
    localparam logic [7:0] FAULT_TABLE_WRITE = 8'h21;
    localparam logic [7:0] FAULT_STRUCTURE_ERROR = 8'h30;
    localparam logic [7:0] FAULT_PAGING_ERROR = 8'h31;
    localparam logic [7:0] FAULT_UPDATE_ERROR = 8'h32;

    // PASID ENTRY TRANSLATION TYPES
    localparam logic [2:0] PGTT_FIRST = 3'd1;
    localparam logic [2:0] PGTT_SECOND = 3'd2;
    localparam logic [2:0] PGTT_NESTED = 3'd3;
    localparam logic [2:0] PGTT_PASS = 3'd4;

    // DESCRIPTOR TYPES
    localparam logic [3:0] DESCRIPTOR_CONTEXT = 4'h1;
    localparam logic [3:0] DESCRIPTOR_IOTLB = 4'h2;
    localparam logic [3:0] DESCRIPTOR_DEVICE_TLB = 4'h3;
    localparam logic [3:0] DESCRIPTOR_INTERRUPT = 4'h4;
    localparam logic [3:0] DESCRIPTOR_WAIT = 4'h5;
    localparam logic [3:0] DESCRIPTOR_PASID_IOTLB = 4'h6;
    localparam logic [3:0] DESCRIPTOR_PASID_CACHE = 4'h7;
    localparam logic [3:0] DESCRIPTOR_PASID_DEVICE_TLB = 4'h8;
    localparam logic [3:0] DESCRIPTOR_GROUP_RESPONSE = 4'h9;

    // REQUEST AND TABLE ENTRIES
    typedef struct packed {
        logic [15:0] sid;
        logic        pasid_valid;
        logic [19:0] pasid;
        logic [63:12] iova;
        logic        read;
        logic        write;
        logic        exec;
        logic        priv;
        logic [7:0]  tag;
    } request_t;

    typedef struct packed {
        logic        pasid_enable;
        logic [2:0]  directory_size;
        logic [39:0] directory_pointer;
    } context_entry_t;

    typedef struct packed {
        logic [2:0]  pgtt;
        logic [15:0] did;
        logic        supervisor_enable;
        logic [39:0] second_pointer;
        logic [39:0] first_pointer;
    } pasid_entry_t;

    // Context and PASID results, from a lookup or from the fill path.
    typedef struct packed {
        logic                 valid;
        logic [SLOT_BITS-1:0] slot;
        logic                 context_valid;
        context_entry_t       context_entry;
        logic                 pasid_valid;
        pasid_entry_t         pasid_entry;
        logic [7:0]           fault;
    } entry_result_t;

    // Selected 8-byte lane of a read beat.
    typedef struct packed {
        logic                 valid;
        logic [SLOT_BITS-1:0] slot;
        logic [1:0]           response;
        logic [63:0]          data;
    } read_lane_t;

    typedef struct packed {
        logic                 valid;
        logic [SLOT_BITS-1:0] slot;
        logic [1:0]           response;
    } write_response_t;

    // Paging-structure cache probe result. Levels are 2 to 4.
    typedef struct packed {
        logic                 valid;
        logic [SLOT_BITS-1:0] slot;
        logic                 hit;
        logic [2:0]           level;
        logic [39:0]          pointer;
        logic [3:0]           permissions;
    } probe_result_t;

    // Invalidation broadcast, decoded once for every slot.
    typedef struct packed {
        logic         valid;
        logic         match_all;
        logic         check_did;
        logic [15:0]  did;
        logic         check_pasid;
        logic [19:0]  pasid;
        logic         check_address;
        logic         address_skips_nested;
        logic [63:12] address;
        logic [63:12] address_mask;
    } invalidation_t;

    typedef struct packed {
        logic [7:0]  tag;
        logic [39:0] page;
        logic        read;
        logic        write;
        logic        exec;
        logic [1:0]  size;
        logic        fault;
        logic [7:0]  fault_reason;
        logic [15:0] did;
        logic        nested;
    } completion_t;

    // SLOT OUTPUT BUSES
    // Each is ORed along the slot column from the slots that its
    // destination has chosen.
    typedef struct packed {
        logic [15:0]  did;
        logic [19:0]  pasid;
        logic [47:12] address;
    } first_probe_t;

    typedef struct packed {
        logic [15:0]                did;
        logic [19:0]                pasid;
        logic [47:12]               address;
        logic [2:0]                 level;
        logic [39:0]                pointer;
        logic [3:0]                 permissions;
        logic [GENERATION_BITS-1:0] generation;
    } first_fill_t;

    typedef struct packed {
        logic [15:0]  did;
        logic [47:12] address;
    } second_probe_t;

    typedef struct packed {
        logic [15:0]                did;
        logic [47:12]               address;
        logic [2:0]                 level;
        logic [39:0]                pointer;
        logic [3:0]                 permissions;
        logic [GENERATION_BITS-1:0] generation;
    } second_fill_t;

    typedef struct packed {
        logic [15:0] sid;
        logic [19:0] pasid;
    } lookup_key_t;

    typedef struct packed {
        logic [15:0]                sid;
        logic [19:0]                pasid;
        logic                       context_allowed;
        logic                       pasid_allowed;
        logic [GENERATION_BITS-1:0] context_generation;
        logic [GENERATION_BITS-1:0] pasid_generation;
    } entry_key_t;

    typedef struct packed {
        logic [51:3] address;
        logic        lock;
        logic        fill;
        logic        pasid;
    } read_access_t;

    typedef struct packed {
        logic [51:3] address;
        logic [63:0] entry;
    } write_access_t;

    // One-hot to index, for slot grants.
    function automatic logic [SLOT_BITS-1:0] slot_index(input logic [WALK_SLOTS-1:0] one_hot);
        logic [SLOT_BITS-1:0] index;
        index = '0;
        for (int i = 0; i < WALK_SLOTS; i++) begin
            if (one_hot[i]) begin
                index = index | SLOT_BITS'(i);
            end
        end
        return index;
    endfunction

endpackage
