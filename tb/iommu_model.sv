`timescale 1ns / 1ps

package iommu_model_pkg;

  // FAULT REASONS
  localparam bit [7:0] FAULT_ROOT_NOT_PRESENT    = 8'h01;
  localparam bit [7:0] FAULT_CONTEXT_NOT_PRESENT = 8'h02;
  localparam bit [7:0] FAULT_PASID_DISABLED      = 8'h03;
  localparam bit [7:0] FAULT_PASID_RANGE         = 8'h04;
  localparam bit [7:0] FAULT_DIRECTORY_ABSENT    = 8'h05;
  localparam bit [7:0] FAULT_PASID_ENTRY_ABSENT  = 8'h06;
  localparam bit [7:0] FAULT_PASID_ENTRY_BAD     = 8'h07;
  localparam bit [7:0] FAULT_SUPERVISOR          = 8'h08;
  localparam bit [7:0] FAULT_FL_NOT_PRESENT      = 8'h10;
  localparam bit [7:0] FAULT_FL_LEVEL4_PS        = 8'h11;
  localparam bit [7:0] FAULT_NOT_CANONICAL       = 8'h12;
  localparam bit [7:0] FAULT_FL_WRITE            = 8'h13;
  localparam bit [7:0] FAULT_FL_EXECUTE          = 8'h14;
  localparam bit [7:0] FAULT_FL_USER             = 8'h15;
  localparam bit [7:0] FAULT_SL_NOT_PRESENT      = 8'h18;
  localparam bit [7:0] FAULT_GPA_RANGE           = 8'h19;
  localparam bit [7:0] FAULT_SL_READ             = 8'h1A;
  localparam bit [7:0] FAULT_SL_WRITE            = 8'h1B;
  localparam bit [7:0] FAULT_SL_EXECUTE          = 8'h1C;
  localparam bit [7:0] FAULT_SL_LEVEL4_PS        = 8'h1D;
  localparam bit [7:0] FAULT_NO_MONITOR          = 8'h20;
  localparam bit [7:0] FAULT_SL_TABLE_WRITE      = 8'h21;
  localparam bit [7:0] FAULT_STRUCTURE_ERROR     = 8'h30;
  localparam bit [7:0] FAULT_PAGING_ERROR        = 8'h31;
  localparam bit [7:0] FAULT_FLAG_WRITE_ERROR    = 8'h32;

  // PAGE KINDS
  localparam int KIND_NONE      = 0;
  localparam int KIND_ROOT      = 1;
  localparam int KIND_CONTEXT   = 2;
  localparam int KIND_DIRECTORY = 3;
  localparam int KIND_PASID     = 4;
  localparam int KIND_FIRST     = 5;
  localparam int KIND_SECOND    = 6;
  localparam int KIND_QUEUE     = 7;
  localparam int KIND_STATUS    = 8;

  // REGISTER OFFSETS
  localparam bit [11:0] REG_VER    = 12'h000;
  localparam bit [11:0] REG_CAP    = 12'h008;
  localparam bit [11:0] REG_ECAP   = 12'h010;
  localparam bit [11:0] REG_GCMD   = 12'h018;
  localparam bit [11:0] REG_GSTS   = 12'h01C;
  localparam bit [11:0] REG_RTADDR = 12'h020;
  localparam bit [11:0] REG_FSTS   = 12'h034;
  localparam bit [11:0] REG_FECTL  = 12'h038;
  localparam bit [11:0] REG_IQH    = 12'h080;
  localparam bit [11:0] REG_IQT    = 12'h088;
  localparam bit [11:0] REG_IQA    = 12'h090;
  localparam bit [11:0] REG_ICS    = 12'h09C;
  localparam bit [11:0] REG_IECTL  = 12'h0A0;
  localparam bit [11:0] REG_PQH    = 12'h0C0;
  localparam bit [11:0] REG_PQT    = 12'h0C8;
  localparam bit [11:0] REG_PQA    = 12'h0D0;
  localparam bit [11:0] REG_PRS    = 12'h0DC;
  localparam bit [11:0] REG_PECTL  = 12'h0E0;
  localparam bit [11:0] REG_SLOTS  = 12'h100;

  typedef struct {
    bit [15:0] sid;
    bit        pasid_valid;
    bit [19:0] pasid;
    bit [63:0] iova;
    bit        read;
    bit        write;
    bit        exec;
    bit        priv;
    bit [7:0]  tag;
  } request_t;

  typedef struct {
    bit        fault;
    bit [7:0]  reason;
    bit [39:0] page;
    bit        read;
    bit        write;
    bit        exec;
    bit [1:0]  size;
    bit [15:0] did;
    bit        nested;
  } completion_t;

  typedef struct {
    bit [15:0] sid;
    bit        pasid_valid;
    bit [19:0] pasid;
    bit [51:0] address;
    bit        read;
    bit        write;
    bit        exec;
    bit        priv;
    bit        last;
    bit [8:0]  group;
  } page_request_t;

  function automatic string completion_text(completion_t c);
    return $sformatf("fault=%0d reason=%02h page=%010h rwx=%0d%0d%0d size=%0d did=%04h nested=%0d",
                     c.fault, c.reason, c.page, c.read, c.write, c.exec, c.size, c.did, c.nested);
  endfunction

  function automatic string request_text(request_t r);
    return $sformatf("tag=%02h sid=%04h pasid=%0d:%05h iova=%016h rwxp=%0d%0d%0d%0d",
                     r.tag, r.sid, r.pasid_valid, r.pasid, r.iova, r.read, r.write, r.exec, r.priv);
  endfunction

  function automatic bit completion_equal(completion_t a, completion_t b);
    return a.fault == b.fault && a.reason == b.reason && a.page == b.page && a.read == b.read &&
           a.write == b.write && a.exec == b.exec && a.size == b.size && a.did == b.did &&
           a.nested == b.nested;
  endfunction

  function automatic bit [127:0] group_response(page_request_t r);
    bit [127:0] d = '0;
    d[3:0]   = 4'h9;
    d[4]     = r.pasid_valid;
    d[31:16] = r.sid;
    d[51:32] = r.pasid;
    d[72:64] = r.group;
    return d;
  endfunction

  function automatic bit [255:0] page_request_descriptor(page_request_t r);
    bit [255:0] d = '0;
    d[1:0]    = 2'd1;
    d[8]      = r.pasid_valid;
    d[31:16]  = r.sid;
    d[51:32]  = r.pasid;
    d[52]     = r.exec;
    d[53]     = r.priv;
    d[64]     = r.read;
    d[65]     = r.write;
    d[66]     = r.last;
    d[75:67]  = r.group;
    d[127:76] = r.address;
    return d;
  endfunction

  // MEMORY IMAGE
  // Every 8-byte word keeps its history so that a completion can be judged
  // against the tables at any time inside its allowed window.
  class memory_image;
    typedef struct {
      longint     stamp;
      bit [63:0]  value;
    } version_t;

    bit [63:0] current[bit [48:0]];
    version_t  history[bit [48:0]][$];
    int        page_kind[bit [39:0]];
    int        page_level[bit [39:0]];
    bit [1:0]  read_error[bit [46:0]];
    bit [1:0]  exclusive_read_error[bit [46:0]];
    bit [1:0]  write_error[bit [46:0]];

    function bit [63:0] read(bit [51:0] address);
      bit [48:0] word = address[51:3];
      if (current.exists(word))
        return current[word];
      return '0;
    endfunction

    function void write(bit [51:0] address, bit [63:0] value, longint stamp);
      bit [48:0] word = address[51:3];
      version_t v;
      if (current.exists(word) && current[word] == value)
        return;
      current[word] = value;
      v.stamp = stamp;
      v.value = value;
      history[word].push_back(v);
    endfunction

    function bit [63:0] read_at(bit [48:0] word, longint stamp);
      if (!history.exists(word))
        return '0;
      for (int i = history[word].size() - 1; i >= 0; i--)
        if (history[word][i].stamp <= stamp)
          return history[word][i].value;
      return '0;
    endfunction

    // Latest change of a word in (after, upto], or -1
    function longint last_change(bit [48:0] word, longint after, longint upto);
      if (!history.exists(word))
        return -1;
      for (int i = history[word].size() - 1; i >= 0; i--) begin
        if (history[word][i].stamp <= after)
          return -1;
        if (history[word][i].stamp <= upto)
          return history[word][i].stamp;
      end
      return -1;
    endfunction

    function bit [255:0] read_beat(bit [46:0] beat);
      bit [255:0] data;
      for (int lane = 0; lane < 4; lane++)
        data[lane*64 +: 64] = read({beat, 5'b0} + 52'(lane * 8));
      return data;
    endfunction

    function void write_beat(bit [46:0] beat, bit [255:0] data, bit [31:0] strobe, longint stamp);
      for (int lane = 0; lane < 4; lane++) begin
        bit [51:0] address = {beat, 5'b0} + 52'(lane * 8);
        bit [63:0] value = read(address);
        if (strobe[lane*8 +: 8] == 8'h00)
          continue;
        for (int b = 0; b < 8; b++)
          if (strobe[lane*8 + b])
            value[b*8 +: 8] = data[lane*64 + b*8 +: 8];
        write(address, value, stamp);
      end
    endfunction

    function int kind_of(bit [51:0] address);
      if (page_kind.exists(address[51:12]))
        return page_kind[address[51:12]];
      return KIND_NONE;
    endfunction

    function int level_of(bit [51:0] address);
      if (page_level.exists(address[51:12]))
        return page_level[address[51:12]];
      return 0;
    endfunction
  endclass

  // REGISTER FILE
  class register_model;
    int        slots;
    bit        tes;
    bit        qies;
    bit        rtps_last;                      // SRTP of the last GCMD write
    bit        rtps_seen;                      // SRTP written since reset
    bit [63:0] rtaddr;
    bit [51:0] root_table;
    bit        iqe;
    bit        wse;
    bit        fectl_im;
    bit [13:0] iqh;
    bit [13:0] iqt;
    bit [63:0] iqa;
    bit        iwc;
    bit        iectl_im;
    bit [13:0] pqh;
    bit [13:0] pqt;
    bit [63:0] pqa;
    bit        ppr;
    bit        pro;
    bit        pwe;
    bit        pectl_im;

    function new();
      reset();
    endfunction

    function void reset();
      tes = 0;
      qies = 0;
      rtps_last = 0;
      rtps_seen = 0;
      rtaddr = '0;
      root_table = '0;
      iqe = 0;
      wse = 0;
      fectl_im = 1;
      iqh = '0;
      iqt = '0;
      iqa = '0;
      iwc = 0;
      iectl_im = 1;
      pqh = '0;
      pqt = '0;
      pqa = '0;
      ppr = 0;
      pro = 0;
      pwe = 0;
      pectl_im = 1;
    endfunction

    function bit [51:0] queue_base();
      return {iqa[51:12], 12'h000};
    endfunction

    function int queue_entries();
      return 128 << iqa[2:0];
    endfunction

    function bit [51:0] page_queue_base();
      return {pqa[51:12], 12'h000};
    endfunction

    function int page_queue_entries();
      return 128 << pqa[2:0];
    endfunction

    function bit irq_level();
      return ((iqe || wse) && !fectl_im) || (iwc && !iectl_im) || ((ppr || pro || pwe) && !pectl_im);
    endfunction

    // Returns PSLVERR
    function bit write(bit [11:0] offset, bit [31:0] data);
      case ({offset[11:2], 2'b00})
        REG_VER, REG_CAP, REG_CAP + 4, REG_ECAP, REG_ECAP + 4, REG_GSTS,
        REG_IQH, REG_IQH + 4, REG_PQT, REG_PQT + 4, REG_SLOTS: ;
        REG_GCMD: begin
          tes = data[31];
          qies = data[26];
          rtps_last = data[30];
          if (data[30]) begin
            rtps_seen = 1;
            root_table = {rtaddr[51:12], 12'h000};
          end
        end
        REG_RTADDR:     rtaddr[31:0] = {data[31:12], 12'h000};
        REG_RTADDR + 4: rtaddr[63:32] = {12'h000, data[19:0]};
        REG_FSTS: begin
          if (data[4]) iqe = 0;
          if (data[5]) wse = 0;
        end
        REG_FECTL:      fectl_im = data[31];
        REG_IQT:        iqt = data[18:5];
        REG_IQT + 4: ;
        REG_IQA:        iqa[31:0] = {data[31:11], 8'h00, data[2:0]};
        REG_IQA + 4:    iqa[63:32] = {12'h000, data[19:0]};
        REG_ICS:        if (data[0]) iwc = 0;
        REG_IECTL:      iectl_im = data[31];
        REG_PQH:        pqh = data[18:5];
        REG_PQH + 4: ;
        REG_PQA:        pqa[31:0] = {data[31:12], 9'h000, data[2:0]};
        REG_PQA + 4:    pqa[63:32] = {12'h000, data[19:0]};
        REG_PRS: begin
          if (data[0]) ppr = 0;
          if (data[1]) pro = 0;
          if (data[2]) pwe = 0;
        end
        REG_PECTL:      pectl_im = data[31];
        default:        return 1;
      endcase
      return 0;
    endfunction

    // Returns PSLVERR. Bits set in loose may read either way.
    function bit read(bit [11:0] offset, output bit [31:0] data, output bit [31:0] loose);
      data = '0;
      loose = '0;
      case ({offset[11:2], 2'b00})
        REG_VER:        data = 32'h0000_0010;
        REG_CAP:        data = 32'h002F_0406;
        REG_CAP + 4:    data = 32'h0000_000C;
        REG_ECAP:       data = 32'h2400_0006;
        REG_ECAP + 4:   data = 32'h0000_C998;
        REG_GCMD: ;
        REG_GSTS: begin
          data[31] = tes;
          data[26] = qies;
          data[30] = rtps_last;
          // RTPS may follow the last SRTP written or hold once set
          if (rtps_last != rtps_seen)
            loose[30] = 1;
        end
        REG_RTADDR:     data = rtaddr[31:0];
        REG_RTADDR + 4: data = rtaddr[63:32];
        REG_FSTS:       data = {26'h0, wse, iqe, 4'h0};
        REG_FECTL:      data = {fectl_im, iqe || wse, 30'h0};
        REG_IQH:        data = {13'h0, iqh, 5'h0};
        REG_IQH + 4: ;
        REG_IQT:        data = {13'h0, iqt, 5'h0};
        REG_IQT + 4: ;
        REG_IQA:        data = iqa[31:0];
        REG_IQA + 4:    data = iqa[63:32];
        REG_ICS:        data = {31'h0, iwc};
        REG_IECTL:      data = {iectl_im, iwc, 30'h0};
        REG_PQH:        data = {13'h0, pqh, 5'h0};
        REG_PQH + 4: ;
        REG_PQT:        data = {13'h0, pqt, 5'h0};
        REG_PQT + 4: ;
        REG_PQA:        data = pqa[31:0];
        REG_PQA + 4:    data = pqa[63:32];
        REG_PRS:        data = {29'h0, pwe, pro, ppr};
        REG_PECTL:      data = {pectl_im, ppr || pro || pwe, 30'h0};
        REG_SLOTS:      data = 32'(slots);
        default:        return 1;
      endcase
      return 0;
    endfunction
  endclass

  // TRANSLATION
  class translation_model;
    memory_image   memory;
    register_model registers;
    bit            exclusive_monitor = 1;
    bit            assume_flags_set;           // judge cached entries without flag updates
    longint        at;
    bit [48:0]     touched[$];                 // words read by the last walk
    bit [48:0]     accessed_words[$];          // first-level entries that end with A set
    bit [48:0]     dirty_word;
    bit            dirty_needed;
    int            pgtt;

    // outputs of the last second-level walk
    bit [51:0]     sl_address;
    bit [1:0]      sl_size;
    bit            sl_read;
    bit            sl_write;
    bit            sl_exec;

    function new(memory_image memory, register_model registers);
      this.memory = memory;
      this.registers = registers;
    endfunction

    // Returns the error flag of the read
    function bit fetch(bit [51:0] address, output bit [63:0] value);
      touched.push_back(address[51:3]);
      value = memory.read_at(address[51:3], at);
      return memory.read_error.exists(address[51:5]);
    endfunction

    function bit [7:0] second_level(bit [51:0] root, bit [63:0] gpa, bit need_read, bit need_write,
                                    bit need_exec);
      bit [51:0] table_address = root;
      sl_read = 1;
      sl_write = 1;
      sl_exec = 1;
      if (gpa[63:48] != 0)
        return FAULT_GPA_RANGE;
      for (int level = 4; level >= 1; level--) begin
        bit [63:0] entry;
        bit [8:0]  index = 9'(gpa >> (12 + 9 * (level - 1)));
        bit        leaf;
        if (fetch(table_address + 52'(index) * 8, entry))
          return FAULT_PAGING_ERROR;
        if (!entry[0] && !entry[1])
          return FAULT_SL_NOT_PRESENT;
        if (level == 4 && entry[7])
          return FAULT_SL_LEVEL4_PS;
        sl_read &= entry[0];
        sl_write &= entry[1];
        sl_exec &= entry[2];
        leaf = level == 1 || entry[7];
        if (leaf) begin
          int        shift = 12 + 9 * (level - 1);
          bit [51:0] mask = (52'd1 << shift) - 1;
          sl_address = ({entry[51:12], 12'h000} & ~mask) | (gpa[51:0] & mask & ~52'hFFF);
          sl_size = 2'(level - 1);
          if (need_read && !sl_read)
            return FAULT_SL_READ;
          if (need_write && !sl_write)
            return FAULT_SL_WRITE;
          if (need_exec && !sl_exec)
            return FAULT_SL_EXECUTE;
          return 0;
        end
        table_address = {entry[51:12], 12'h000};
      end
      return 0;
    endfunction

    function completion_t fault(completion_t partial, bit [7:0] reason);
      completion_t c = '{default: 0};
      c.fault = 1;
      c.reason = reason;
      c.did = partial.did;
      c.nested = partial.nested;
      return c;
    endfunction

    function completion_t translate(request_t request, longint stamp);
      completion_t result = '{default: 0};
      bit [63:0]   entry;
      bit [63:0]   word0;
      bit [63:0]   word1;
      bit [63:0]   word2;
      bit [19:0]   pasid;
      bit [51:0]   address;
      bit [51:0]   slptr;
      bit [51:0]   flptr;
      bit          sre;
      bit [7:0]    code;

      at = stamp;
      touched.delete();
      accessed_words.delete();
      dirty_needed = 0;
      pgtt = 0;

      // TRANSLATION DISABLED
      if (!registers.tes) begin
        result.page = request.iova[51:12];
        result.read = 1;
        result.write = 1;
        result.exec = 1;
        return result;
      end

      // ROOT AND CONTEXT
      address = registers.root_table + 52'(request.sid[15:8]) * 16 + (request.sid[7] ? 52'd8 : 52'd0);
      if (fetch(address, entry))
        return fault(result, FAULT_STRUCTURE_ERROR);
      if (!entry[0])
        return fault(result, FAULT_ROOT_NOT_PRESENT);
      address = {entry[51:12], 12'h000} + 52'(request.sid[6:0]) * 32;
      if (fetch(address, entry))
        return fault(result, FAULT_STRUCTURE_ERROR);
      if (!entry[0])
        return fault(result, FAULT_CONTEXT_NOT_PRESENT);
      if (request.pasid_valid && !entry[3])
        return fault(result, FAULT_PASID_DISABLED);
      pasid = request.pasid_valid ? request.pasid : 20'h0;
      if (32'(pasid[19:6]) >= (32'd1 << (entry[11:9] + 7)))
        return fault(result, FAULT_PASID_RANGE);

      // PASID DIRECTORY AND ENTRY
      address = {entry[51:12], 12'h000} + 52'(pasid[19:6]) * 8;
      if (fetch(address, entry))
        return fault(result, FAULT_STRUCTURE_ERROR);
      if (!entry[0])
        return fault(result, FAULT_DIRECTORY_ABSENT);
      address = {entry[51:12], 12'h000} + 52'(pasid[5:0]) * 64;
      if (fetch(address, word0) | fetch(address + 8, word1) | fetch(address + 16, word2))
        return fault(result, FAULT_STRUCTURE_ERROR);
      if (!word0[0])
        return fault(result, FAULT_PASID_ENTRY_ABSENT);
      pgtt = int'(word0[8:6]);
      result.did = word1[15:0];
      result.nested = pgtt == 3;
      slptr = {word0[51:12], 12'h000};
      flptr = {word2[51:12], 12'h000};
      sre = word2[0];
      if (!(pgtt inside {1, 2, 3, 4}) || (word2[3:2] != 0 && (pgtt == 1 || pgtt == 3)) ||
          (word0[4:2] != 3'd2 && (pgtt == 2 || pgtt == 3)))
        return fault(result, FAULT_PASID_ENTRY_BAD);
      if (request.priv && !sre && (pgtt == 1 || pgtt == 3))
        return fault(result, FAULT_SUPERVISOR);

      // PASS-THROUGH
      if (pgtt == 4) begin
        result.page = request.iova[51:12];
        result.read = 1;
        result.write = 1;
        result.exec = 1;
        return result;
      end

      // SECOND LEVEL ONLY
      if (pgtt == 2) begin
        code = second_level(slptr, request.iova, request.read, request.write, request.exec);
        if (code != 0)
          return fault(result, code);
        result.page = sl_address[51:12];
        result.read = sl_read;
        result.write = sl_write;
        result.exec = sl_exec;
        result.size = sl_size;
        return result;
      end

      return first_level(request, result, flptr, slptr);
    endfunction

    function completion_t first_level(request_t request, completion_t result, bit [51:0] flptr,
                                      bit [51:0] slptr);
      bit        nested = pgtt == 3;
      bit [51:0] table_gpa = flptr;
      bit        fl_write = 1;
      bit        fl_user = 1;
      bit        fl_exec = 1;
      bit        dirty = 0;
      bit [51:0] leaf_gpa;
      bit [1:0]  fl_size;
      bit [7:0]  code;

      if (request.iova[63:47] != {17{request.iova[47]}})
        return fault(result, FAULT_NOT_CANONICAL);

      for (int level = 4; level >= 1; level--) begin
        bit [63:0] entry;
        bit [8:0]  index = 9'(request.iova >> (12 + 9 * (level - 1)));
        bit [51:0] entry_gpa = table_gpa + 52'(index) * 8;
        bit [51:0] entry_hpa = entry_gpa;
        bit        table_writable = 1;
        bit        leaf;
        bit        needs_flag;

        if (nested) begin
          code = second_level(slptr, 64'(entry_gpa), 1, 0, 0);
          if (code != 0)
            return fault(result, code);
          entry_hpa = sl_address | (entry_gpa & 52'hFFF);
          table_writable = sl_write;
        end
        if (fetch(entry_hpa, entry))
          return fault(result, FAULT_PAGING_ERROR);
        if (!entry[0])
          return fault(result, FAULT_FL_NOT_PRESENT);
        if (level == 4 && entry[7])
          return fault(result, FAULT_FL_LEVEL4_PS);
        fl_write &= entry[1];
        fl_user &= entry[2];
        fl_exec &= !entry[63];
        leaf = level == 1 || entry[7];
        if (leaf) begin
          if (request.write && !fl_write)
            return fault(result, FAULT_FL_WRITE);
          if (request.exec && !fl_exec)
            return fault(result, FAULT_FL_EXECUTE);
          if (!request.priv && !fl_user)
            return fault(result, FAULT_FL_USER);
          needs_flag = !entry[5] || (request.write && !entry[6]);
        end else begin
          needs_flag = !entry[5];
        end

        // ACCESSED AND DIRTY
        if (needs_flag && !assume_flags_set) begin
          if (nested && !table_writable)
            return fault(result, FAULT_SL_TABLE_WRITE);
          if (!exclusive_monitor)
            return fault(result, FAULT_NO_MONITOR);
          if (memory.exclusive_read_error.exists(entry_hpa[51:5]))
            return fault(result, FAULT_PAGING_ERROR);
          if (memory.write_error.exists(entry_hpa[51:5]))
            return fault(result, FAULT_FLAG_WRITE_ERROR);
        end
        accessed_words.push_back(entry_hpa[51:3]);
        if (leaf) begin
          int        shift = 12 + 9 * (level - 1);
          bit [51:0] mask = (52'd1 << shift) - 1;
          dirty = entry[6] || request.write;
          if (request.write) begin
            dirty_needed = 1;
            dirty_word = entry_hpa[51:3];
          end
          leaf_gpa = ({entry[51:12], 12'h000} & ~mask) | (request.iova[51:0] & mask & ~52'hFFF);
          fl_size = 2'(level - 1);
          break;
        end
        table_gpa = {entry[51:12], 12'h000};
      end

      if (!nested) begin
        result.page = leaf_gpa[51:12];
        result.read = 1;
        result.write = fl_write && dirty;
        result.exec = fl_exec;
        result.size = fl_size;
        return result;
      end

      // NESTED FINAL ADDRESS
      code = second_level(slptr, 64'(leaf_gpa), request.read, request.write, request.exec);
      if (code != 0)
        return fault(result, code);
      result.page = sl_address[51:12];
      result.read = sl_read;
      result.write = fl_write && dirty && sl_write;
      result.exec = fl_exec && sl_exec;
      result.size = fl_size < sl_size ? fl_size : sl_size;
      return result;
    endfunction
  endclass

  // INVALIDATION QUEUE
  class invalidation_model;
    register_model registers;
    bit [127:0]    forwards[$];                // expected on rc_inv, in order

    function new(register_model registers);
      this.registers = registers;
    endfunction

    function bit fetch_allowed();
      return registers.qies && !registers.iqe && registers.iqh != registers.iqt;
    endfunction

    function bit [51:0] head_address();
      return registers.queue_base() + 52'(registers.iqh) * 32;
    endfunction

    function void advance();
      registers.iqh = 14'((int'(registers.iqh) + 1) % registers.queue_entries());
    endfunction

    // Returns the descriptor type, or 0 when the fetch set IQE
    function int fetched(bit [255:0] data, bit [1:0] resp);
      int kind = int'(data[3:0]);
      if (resp[1] || !registers.iqa[11] || !(kind inside {[1:9]})) begin
        registers.iqe = 1;
        return 0;
      end
      if (kind inside {2, 3, 6, 8, 9})
        forwards.push_back(data[127:0]);
      return kind;
    endfunction
  endclass

  // PAGE REQUEST QUEUE
  class page_request_model;
    register_model registers;
    page_request_t waiting[$];                 // accepted and not yet written or dropped
    int            issued;                     // writes sent without a response
    bit [127:0]    responses[$];               // expected group responses

    function new(register_model registers);
      this.registers = registers;
    endfunction

    function void reset();
      waiting.delete();
      issued = 0;
      responses.delete();
    endfunction

    function int tail_after(int count);
      return (int'(registers.pqt) + count) % registers.page_queue_entries();
    endfunction

    function void accept(page_request_t request);
      if (tail_after(waiting.size() + 1) == int'(registers.pqh)) begin
        registers.pro = 1;
        if (request.last)
          responses.push_back(group_response(request));
        return;
      end
      waiting.push_back(request);
    endfunction

    function bit [51:0] next_address();
      return registers.page_queue_base() + 52'(tail_after(issued)) * 32;
    endfunction

    function bit [255:0] next_descriptor();
      return page_request_descriptor(waiting[issued]);
    endfunction

    // A request dropped by a write error is answered as one dropped on overflow
    function void responded(bit [1:0] resp);
      page_request_t request = waiting.pop_front();
      issued--;
      if (resp[1]) begin
        registers.pwe = 1;
        if (request.last)
          responses.push_back(group_response(request));
        return;
      end
      registers.pqt = 14'(tail_after(1));
      registers.ppr = 1;
    endfunction
  endclass

endpackage
