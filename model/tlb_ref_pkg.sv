// Translation reference model
package tlb_ref_pkg;

  localparam int SLOTS = 8;
  localparam int VOLUMES = 64;
  localparam int RESULT_BITS = 212;

  typedef bit [63:0] footprint_word_t;
  typedef bit [255:0] descriptor_word_t;
  typedef bit [255:0] line_word_t;
  typedef bit [34:0] line_address_t;
  typedef bit [RESULT_BITS-1:0] result_word_t;

  typedef struct {
    int unsigned volume;
    int unsigned mip;
    int unsigned x;
    int unsigned y;
    int unsigned z;
    int unsigned tag;
  } footprint_t;

  typedef struct {
    bit valid;
    int unsigned tile_w;
    int unsigned tile_h;
    int unsigned tile_d;
    int unsigned cube;
    int unsigned packed_mip;
    line_address_t base;
    int unsigned last_x;
    int unsigned last_y;
    int unsigned last_z;
    bit [3:0] tail_res;
    bit [23:0] tail_page [4];
  } descriptor_t;

  // Where each corner slot takes its page from
  typedef struct {
    bit lookup;
    line_address_t line [SLOTS];
    int unsigned bank [SLOTS];
  } slot_plan_t;

  // Footprint fields
  function automatic footprint_word_t pack_footprint(footprint_t fp);
    footprint_word_t word;
    word[5:0] = fp.volume[5:0];
    word[9:6] = fp.mip[3:0];
    word[23:10] = fp.x[13:0];
    word[37:24] = fp.y[13:0];
    word[51:38] = fp.z[13:0];
    word[63:52] = fp.tag[11:0];
    return word;
  endfunction

  function automatic footprint_t unpack_footprint(footprint_word_t word);
    footprint_t fp;
    fp.volume = word[5:0];
    fp.mip = word[9:6];
    fp.x = word[23:10];
    fp.y = word[37:24];
    fp.z = word[51:38];
    fp.tag = word[63:52];
    return fp;
  endfunction

  // Descriptor fields
  function automatic descriptor_word_t pack_descriptor(descriptor_t d);
    descriptor_word_t word;
    word = '0;
    word[0] = d.valid;
    word[3:1] = d.tile_w[2:0];
    word[6:4] = d.tile_h[2:0];
    word[9:7] = d.tile_d[2:0];
    word[13:10] = d.cube[3:0];
    word[17:14] = d.packed_mip[3:0];
    word[66:32] = d.base;
    word[109:96] = d.last_x[13:0];
    word[123:110] = d.last_y[13:0];
    word[141:128] = d.last_z[13:0];
    word[145:142] = d.tail_res;
    for (int j = 0; j < 4; j++) begin
      word[24*j+160 +: 24] = d.tail_page[j];
    end
    return word;
  endfunction

  function automatic descriptor_t unpack_descriptor(descriptor_word_t word);
    descriptor_t d;
    d.valid = word[0];
    d.tile_w = word[3:1];
    d.tile_h = word[6:4];
    d.tile_d = word[9:7];
    d.cube = word[13:10];
    d.packed_mip = word[17:14];
    d.base = word[66:32];
    d.last_x = word[109:96];
    d.last_y = word[123:110];
    d.last_z = word[141:128];
    d.tail_res = word[145:142];
    for (int j = 0; j < 4; j++) begin
      d.tail_page[j] = word[24*j+160 +: 24];
    end
    return d;
  endfunction

  // Result fields
  function automatic result_word_t pack_result(int unsigned tag, bit [23:0] page [SLOTS], bit [SLOTS-1:0] resident);
    result_word_t word;
    word = '0;
    word[11:0] = tag[11:0];
    for (int k = 0; k < SLOTS; k++) begin
      word[12+25*k +: 24] = resident[k] ? page[k] : 24'd0;
      word[12+25*k+24] = resident[k];
    end
    return word;
  endfunction

  function automatic bit [23:0] result_page(result_word_t word, int k);
    return word[12+25*k +: 24];
  endfunction

  function automatic bit result_resident(result_word_t word, int k);
    return word[12+25*k+24];
  endfunction

  function automatic string result_text(result_word_t word);
    string text;
    text = $sformatf("tag %03h", word[11:0]);
    for (int k = 0; k < SLOTS; k++) begin
      text = {text, $sformatf(" %0d:%06h%s", k, result_page(word, k), result_resident(word, k) ? "r" : "-")};
    end
    return text;
  endfunction

  function automatic string footprint_text(footprint_word_t word);
    footprint_t fp;
    fp = unpack_footprint(word);
    return $sformatf("vol %0d mip %0d (%0d,%0d,%0d) tag %03h", fp.volume, fp.mip, fp.x, fp.y, fp.z, fp.tag);
  endfunction

  // Interleave bit i of x, y and z into bits 3i, 3i+1 and 3i+2
  function automatic bit [63:0] morton(int unsigned sx, int unsigned sy, int unsigned sz);
    bit [63:0] code;
    code = '0;
    for (int i = 0; i < 21; i++) begin
      code[3*i] = sx[i];
      code[3*i+1] = sy[i];
      code[3*i+2] = sz[i];
    end
    return code;
  endfunction

  // Lines taken by the cubes of mips 0 to m-1
  function automatic bit [63:0] mip_offset(int unsigned cube, int unsigned mip);
    bit [63:0] sum;
    sum = '0;
    for (int k = 0; k < int'(mip); k++) begin
      if (int'(cube) - k >= 0) begin
        sum += 64'd1 << (3 * (int'(cube) - k));
      end
    end
    return sum;
  endfunction

  function automatic line_address_t line_address(descriptor_t d, int unsigned mip, int unsigned sx, int unsigned sy, int unsigned sz);
    bit [63:0] sum;
    sum = {29'd0, d.base} + mip_offset(d.cube, mip) + morton(sx, sy, sz);
    return sum[34:0];
  endfunction

  // Clamp one axis to the extent of the mip
  function automatic int unsigned clamp_axis(int unsigned coord, int unsigned last, int unsigned mip, int unsigned offset);
    int unsigned width;
    int unsigned last_m;
    int unsigned wanted;
    width = (last + 1) >> mip;
    if (width == 0) begin
      width = 1;
    end
    last_m = width - 1;
    wanted = coord + offset;
    return (wanted < last_m) ? wanted : last_m;
  endfunction

  // Lines and banks of the eight corner slots
  function automatic slot_plan_t plan_slots(descriptor_t d, footprint_t fp);
    slot_plan_t plan;
    plan.lookup = d.valid && (fp.mip < d.packed_mip);
    for (int k = 0; k < SLOTS; k++) begin
      int unsigned cx;
      int unsigned cy;
      int unsigned cz;
      int unsigned tx;
      int unsigned ty;
      int unsigned tz;
      cx = clamp_axis(fp.x, d.last_x, fp.mip, k & 1);
      cy = clamp_axis(fp.y, d.last_y, fp.mip, (k >> 1) & 1);
      cz = clamp_axis(fp.z, d.last_z, fp.mip, (k >> 2) & 1);
      tx = cx >> d.tile_w;
      ty = cy >> d.tile_h;
      tz = cz >> d.tile_d;
      plan.bank[k] = {tz[0], ty[0], tx[0]};
      plan.line[k] = line_address(d, fp.mip, tx >> 1, ty >> 1, tz >> 1);
    end
    return plan;
  endfunction

  // Entry of a line that was never written, a fixed hash so that every address reads varied pages
  function automatic bit [31:0] hashed_entry(line_address_t address, int unsigned bank);
    bit [63:0] state;
    state = {26'd0, address, bank[2:0]} * 64'h9E37_79B9_7F4A_7C15 + 64'h632B_E59B_D9B4_E019;
    state = (state ^ (state >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    state = (state ^ (state >> 27)) * 64'h94D0_49BB_1331_11EB;
    state = state ^ (state >> 31);
    return {state[54:48], state[42:40] != 3'd0, state[23:0]};
  endfunction

  function automatic line_word_t hashed_line(line_address_t address);
    line_word_t line;
    for (int b = 0; b < SLOTS; b++) begin
      line[32*b +: 32] = hashed_entry(address, b);
    end
    return line;
  endfunction

  class tlb_ref_model;

    descriptor_word_t descriptor [VOLUMES];
    line_word_t memory [line_address_t];

    // Lines that were never written read as the hash when set, else as 0
    bit hashed_default = 1'b1;

    function new();
      clear_descriptors();
    endfunction

    function void clear_descriptors();
      for (int v = 0; v < VOLUMES; v++) begin
        descriptor[v] = '0;
      end
    endfunction

    function void commit(int unsigned volume, descriptor_word_t word);
      descriptor[volume[5:0]] = word;
    endfunction

    function void write_line(line_address_t address, line_word_t line);
      memory[address] = line;
    endfunction

    function line_word_t read_line(line_address_t address);
      if (memory.exists(address)) begin
        return memory[address];
      end
      return hashed_default ? hashed_line(address) : '0;
    endfunction

    function bit [31:0] read_entry(line_address_t address, int unsigned bank);
      line_word_t line;
      if (memory.exists(address)) begin
        line = memory[address];
        return line[32*bank +: 32];
      end
      return hashed_default ? hashed_entry(address, bank) : '0;
    endfunction

    // Translate with a given descriptor word, so that a bench can try old and new states
    function result_word_t translate_with(descriptor_word_t word, footprint_word_t fp_word);
      footprint_t fp;
      descriptor_t d;
      slot_plan_t plan;
      bit [23:0] page [SLOTS];
      bit [SLOTS-1:0] resident;
      fp = unpack_footprint(fp_word);
      d = unpack_descriptor(word);
      resident = '0;
      for (int k = 0; k < SLOTS; k++) begin
        page[k] = '0;
      end

      // Invalid descriptor
      if (!d.valid) begin
        return pack_result(fp.tag, page, resident);
      end

      // Packed tail
      if (fp.mip >= d.packed_mip) begin
        int unsigned t;
        t = fp.mip - d.packed_mip;
        if (t > 3) begin
          t = 3;
        end
        for (int k = 0; k < SLOTS; k++) begin
          page[k] = d.tail_page[t];
          resident[k] = d.tail_res[t];
        end
        return pack_result(fp.tag, page, resident);
      end

      // Page-table entries
      plan = plan_slots(d, fp);
      for (int k = 0; k < SLOTS; k++) begin
        bit [31:0] entry;
        entry = read_entry(plan.line[k], plan.bank[k]);
        page[k] = entry[23:0];
        resident[k] = entry[24];
      end
      return pack_result(fp.tag, page, resident);
    endfunction

    function result_word_t translate(footprint_word_t fp_word);
      footprint_t fp;
      fp = unpack_footprint(fp_word);
      return translate_with(descriptor[fp.volume], fp_word);
    endfunction

    // Distinct lines that a footprint reads, empty when it needs no lookup
    function void footprint_lines(descriptor_word_t word, footprint_word_t fp_word, ref line_address_t lines [$]);
      slot_plan_t plan;
      plan = plan_slots(unpack_descriptor(word), unpack_footprint(fp_word));
      lines.delete();
      if (!plan.lookup) begin
        return;
      end
      for (int k = 0; k < SLOTS; k++) begin
        bit seen;
        seen = 1'b0;
        foreach (lines[i]) begin
          if (lines[i] == plan.line[k]) begin
            seen = 1'b1;
          end
        end
        if (!seen) begin
          lines.push_back(plan.line[k]);
        end
      end
    endfunction

  endclass

endpackage
