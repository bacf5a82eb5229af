// Reference model of the tag-matching engine, handling one request at a time.
package tme_ref_pkg;

  // REQUEST AND RESULT CODES
  localparam logic [1:0] OP_ARRIVAL  = 2'd0;
  localparam logic [1:0] OP_POST     = 2'd1;
  localparam logic [1:0] OP_CONFIG   = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam logic [2:0] ST_OK            = 3'd0;
  localparam logic [2:0] ST_BIN_FULL      = 3'd1;
  localparam logic [2:0] ST_LIST_FULL     = 3'd2;
  localparam logic [2:0] ST_UNCORRECTABLE = 3'd3;
  localparam logic [2:0] ST_AGED          = 3'd4;
  localparam logic [2:0] ST_BAD_REQUEST   = 3'd5;

  // REGISTERS
  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_CONTROL       = 8'h01;
  localparam logic [7:0] REG_HASH_SEED     = 8'h02;
  localparam logic [7:0] REG_STAMP         = 8'h03;
  localparam logic [7:0] REG_CORRECTED     = 8'h04;
  localparam logic [7:0] REG_UNCORRECTABLE = 8'h05;
  localparam logic [7:0] REG_AGED          = 8'h06;
  localparam logic [7:0] REG_PARAMS        = 8'h07;

  localparam logic [31:0] ID_VALUE = 32'h544D4501;

  // SIZES
  localparam int BANKS      = 4;
  localparam int MAX_WAYS   = 6;
  localparam int MAX_SLOTS  = BANKS * MAX_WAYS;
  localparam int LIST_SLOTS = 16;
  localparam int BINS       = 256;
  localparam int DATA_BITS  = 117;

  // ERROR CLASSES OF A STORED WORD
  typedef enum int {WORD_CLEAN, WORD_CORRECTED, WORD_UNCORRECTABLE} word_class_t;

  typedef struct packed {
    logic [15:0] context_id;
    logic [23:0] source;
    logic [23:0] tag;
  } match_t;

  typedef struct packed {
    logic [19:0] handle;
    logic [31:0] stamp;
    logic        any_source;
    match_t      match;
  } entry_t;

  // REQUEST BUILDERS
  function automatic logic [95:0] make_arrival(logic [15:0] context_id, logic [23:0] source,
                                               logic [23:0] tag, logic [7:0] rtag);
    logic [95:0] request;
    request = '0;
    request[95:94] = OP_ARRIVAL;
    request[71:64] = rtag;
    request[63:0]  = {context_id, source, tag};
    return request;
  endfunction

  function automatic logic [95:0] make_post(logic [15:0] context_id, logic [23:0] source,
                                            logic [23:0] tag, logic [19:0] handle,
                                            logic any_source, logic any_tag, logic [7:0] rtag);
    logic [95:0] request;
    request = '0;
    request[95:94] = OP_POST;
    request[93]    = any_source;
    request[92]    = any_tag;
    request[91:72] = handle;
    request[71:64] = rtag;
    request[63:0]  = {context_id, source, tag};
    return request;
  endfunction

  function automatic logic [95:0] make_config(logic write, logic [7:0] address, logic [31:0] data);
    logic [95:0] request;
    request = '0;
    request[95:94] = OP_CONFIG;
    request[80]    = write;
    request[79:72] = address;
    request[31:0]  = data;
    return request;
  endfunction

  // Writes random values into every bit that the request's op ignores.
  function automatic logic [95:0] fill_ignored(logic [95:0] request);
    logic [95:0] noise;
    noise = {$urandom, $urandom, $urandom};
    case (request[95:94])
      OP_ARRIVAL: request[93:72] = noise[93:72];
      OP_CONFIG: begin
        request[93:81] = noise[93:81];
        request[71:32] = noise[71:32];
      end
      default: ;
    endcase
    return request;
  endfunction

  // PRINTING
  function automatic string describe_request(logic [95:0] request);
    case (request[95:94])
      OP_ARRIVAL:
        return $sformatf("arrival ctx=%h src=%h tag=%h rtag=%h", request[63:48], request[47:24],
                         request[23:0], request[71:64]);
      OP_POST:
        return $sformatf("post ctx=%h src=%h tag=%h handle=%h any_source=%0d any_tag=%0d rtag=%h",
                         request[63:48], request[47:24], request[23:0], request[91:72],
                         request[93], request[92], request[71:64]);
      OP_CONFIG:
        return $sformatf("config %s addr=%h data=%h", request[80] ? "write" : "read",
                         request[79:72], request[31:0]);
      default:
        return $sformatf("reserved %h", request);
    endcase
  endfunction

  function automatic string describe_result(logic [39:0] result);
    if (result[39:38] == OP_CONFIG)
      return $sformatf("op=%0d status=%0d zero=%b data=%h", result[39:38], result[37:35],
                       result[34:32], result[31:0]);
    return $sformatf("op=%0d status=%0d hit=%0d list=%0d zero=%b rtag=%h handle=%h", result[39:38],
                     result[37:35], result[34], result[33], result[32:28], result[27:20],
                     result[19:0]);
  endfunction

  // SEC-DED CODE
  // Column of data bit j: weight-3 bytes in increasing value, then weight-5, then five of weight 7.
  function automatic logic [7:0] data_column(int bit_index);
    int count;
    count = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 256; value++) begin
        if ($countones(value[7:0]) == weight) begin
          if (count == bit_index)
            return value[7:0];
          count++;
        end
      end
    end
    case (bit_index - count)
      0: return 8'h7F;
      1: return 8'hBF;
      2: return 8'hDF;
      3: return 8'hEF;
      4: return 8'hF7;
      default: return 8'h00;
    endcase
  endfunction

  class tme_ref;

    // CONFIGURATION
    int ways;
    int slots;

    // REGISTERS
    logic [31:0] stamp;
    logic [31:0] seed;
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    logic [31:0] aged;

    // BINS AND LIST
    bit           bin_live [BINS][MAX_SLOTS];
    logic [127:0] bin_word [BINS][MAX_SLOTS];
    bit           list_live [LIST_SLOTS];
    entry_t       list_entry [LIST_SLOTS];

    // CODE TABLE
    logic [7:0] column [DATA_BITS];

    // LAST DECISION
    int  last_bin;
    int  last_slot;        // bin slot or list slot taken or consumed, else -1
    bit  last_from_list;
    int  ties;             // arrivals whose two oldest candidates had equal ages

    function new(int ways = 4);
      this.ways  = ways;
      this.slots = BANKS * ways;
      for (int j = 0; j < DATA_BITS; j++)
        column[j] = data_column(j);
      ties = 0;
      reset();
    endfunction

    function void reset();
      stamp         = '0;
      seed          = '0;
      corrected     = '0;
      uncorrectable = '0;
      aged          = '0;
      for (int b = 0; b < BINS; b++)
        for (int s = 0; s < MAX_SLOTS; s++) begin
          bin_live[b][s] = 0;
          bin_word[b][s] = '0;
        end
      for (int l = 0; l < LIST_SLOTS; l++) begin
        list_live[l]  = 0;
        list_entry[l] = '0;
      end
      last_bin  = -1;
      last_slot = -1;
    endfunction

    function void flush();
      for (int b = 0; b < BINS; b++)
        for (int s = 0; s < MAX_SLOTS; s++)
          bin_live[b][s] = 0;
      for (int l = 0; l < LIST_SLOTS; l++)
        list_live[l] = 0;
    endfunction

    // HASH
    function logic [7:0] bin_of(logic [15:0] context_id, logic [23:0] tag);
      return bin_of_seed(context_id, tag, seed);
    endfunction

    function logic [7:0] bin_of_seed(logic [15:0] context_id, logic [23:0] tag, logic [31:0] seed_value);
      logic [39:0] value;
      value = {context_id, tag} ^ {seed_value[7:0], seed_value[31:0]};
      return value[7:0] ^ value[15:8] ^ value[23:16] ^ value[31:24] ^ value[39:32];
    endfunction

    // Tag whose upper 16 bits are given and whose low byte puts {context, tag} in the bin
    function logic [23:0] tag_for_bin_seed(logic [7:0] bin, logic [15:0] context_id,
                                           logic [15:0] tag_upper, logic [31:0] seed_value);
      logic [23:0] tag;
      tag = {tag_upper, 8'h00};
      tag[7:0] = bin ^ bin_of_seed(context_id, tag, seed_value);
      return tag;
    endfunction

    function logic [23:0] tag_for_bin(logic [7:0] bin, logic [15:0] context_id, logic [15:0] tag_upper);
      return tag_for_bin_seed(bin, context_id, tag_upper, seed);
    endfunction

    // CODE
    function logic [7:0] check_bits(logic [DATA_BITS-1:0] data);
      logic [7:0] check;
      check = '0;
      for (int j = 0; j < DATA_BITS; j++)
        if (data[j])
          check ^= column[j];
      return check;
    endfunction

    function logic [127:0] encode(entry_t entry);
      logic [DATA_BITS-1:0] data;
      data = entry;
      return {3'b000, check_bits(data), data};
    endfunction

    function logic [7:0] syndrome(logic [127:0] word);
      return check_bits(word[DATA_BITS-1:0]) ^ word[124:117];
    endfunction

    // Decodes a stored word into the entry used for matching.
    function word_class_t decode(logic [127:0] word, output entry_t entry);
      logic [7:0]           syndrome_value;
      logic [DATA_BITS-1:0] data;
      syndrome_value = syndrome(word);
      data = word[DATA_BITS-1:0];
      entry = data;
      if (syndrome_value == 8'h00)
        return WORD_CLEAN;
      if ($countones(syndrome_value) == 1)
        return WORD_CORRECTED;
      for (int j = 0; j < DATA_BITS; j++)
        if (column[j] == syndrome_value) begin
          data[j] = ~data[j];
          entry = data;
          return WORD_CORRECTED;
        end
      return WORD_UNCORRECTABLE;
    endfunction

    function word_class_t slot_class(int bin, int slot);
      entry_t entry;
      return decode(bin_word[bin][slot], entry);
    endfunction

    // STATE QUERIES
    function int live_in_bin(int bin);
      int count;
      count = 0;
      for (int s = 0; s < slots; s++)
        count += bin_live[bin][s];
      return count;
    endfunction

    function int live_in_list();
      int count;
      count = 0;
      for (int l = 0; l < LIST_SLOTS; l++)
        count += list_live[l];
      return count;
    endfunction

    function int live_total();
      int count;
      count = live_in_list();
      for (int b = 0; b < BINS; b++)
        count += live_in_bin(b);
      return count;
    endfunction

    function bit bin_has_error(int bin);
      for (int s = 0; s < slots; s++)
        if (bin_live[bin][s] && slot_class(bin, s) != WORD_CLEAN)
          return 1;
      return 0;
    endfunction

    function entry_t slot_entry(int bin, int slot);
      entry_t entry;
      void'(decode(bin_word[bin][slot], entry));
      return entry;
    endfunction

    function void flip(int bin, int slot, logic [127:0] mask);
      bin_word[bin][slot] ^= mask;
    endfunction

    // MATCHING
    function bit bin_matches(entry_t entry, match_t key);
      return entry.match.context_id == key.context_id && entry.match.tag == key.tag &&
             (entry.any_source || entry.match.source == key.source);
    endfunction

    function bit list_matches(entry_t entry, match_t key);
      return entry.match.context_id == key.context_id &&
             (entry.any_source || entry.match.source == key.source);
    endfunction

    // REQUESTS
    function logic [39:0] step(logic [95:0] request);
      last_bin       = -1;
      last_slot      = -1;
      last_from_list = 0;
      case (request[95:94])
        OP_ARRIVAL: return arrival(request);
        OP_POST:    return post(request);
        OP_CONFIG:  return configure(request);
        default:    return {OP_RESERVED, ST_BAD_REQUEST, 2'b00, 5'b0, request[71:64], 20'h0};
      endcase
    endfunction

    function logic [39:0] arrival(logic [95:0] request);
      match_t      key;
      int          bin;
      int          bad_slot;
      bit          any_corrected;
      bit          found;
      bit          found_in_list;
      int          best_slot;
      logic [31:0] best_age;
      logic [31:0] age;
      int          oldest_count;     // candidates of the oldest age
      logic [19:0] handle;
      logic [2:0]  status;
      entry_t      entry;
      word_class_t word_class;

      key = request[63:0];
      bin = bin_of(key.context_id, key.tag);
      last_bin = bin;

      // Error scan of the bin
      bad_slot = -1;
      any_corrected = 0;
      for (int s = 0; s < slots; s++) begin
        if (!bin_live[bin][s])
          continue;
        word_class = decode(bin_word[bin][s], entry);
        if (word_class == WORD_UNCORRECTABLE && bad_slot < 0)
          bad_slot = s;
        if (word_class == WORD_CORRECTED)
          any_corrected = 1;
      end
      if (any_corrected)
        corrected++;

      if (bad_slot >= 0) begin
        bin_live[bin][bad_slot] = 0;
        last_slot = bad_slot;
        uncorrectable++;
        return {OP_ARRIVAL, ST_UNCORRECTABLE, 2'b00, 5'b0, request[71:64], 20'h0};
      end

      // Oldest match over the bin and the list
      found = 0;
      found_in_list = 0;
      best_slot = -1;
      best_age = '0;
      oldest_count = 0;
      for (int s = 0; s < slots; s++) begin
        if (!bin_live[bin][s])
          continue;
        void'(decode(bin_word[bin][s], entry));
        if (!bin_matches(entry, key))
          continue;
        age = stamp - entry.stamp;
        if (found && age == best_age)
          oldest_count++;
        if (!found || age > best_age) begin
          oldest_count = 1;
          found = 1;
          found_in_list = 0;
          best_slot = s;
          best_age = age;
          handle = entry.handle;
        end
      end
      for (int l = 0; l < LIST_SLOTS; l++) begin
        if (!list_live[l] || !list_matches(list_entry[l], key))
          continue;
        age = stamp - list_entry[l].stamp;
        if (found && age == best_age)
          oldest_count++;
        if (!found || age > best_age) begin
          oldest_count = 1;
          found = 1;
          found_in_list = 1;
          best_slot = l;
          best_age = age;
          handle = list_entry[l].handle;
        end
      end

      if (oldest_count > 1)
        ties++;
      if (!found)
        return {OP_ARRIVAL, ST_OK, 2'b00, 5'b0, request[71:64], 20'h0};

      if (found_in_list)
        list_live[best_slot] = 0;
      else
        bin_live[bin][best_slot] = 0;
      last_slot = best_slot;
      last_from_list = found_in_list;
      status = ST_OK;
      if (best_age[31]) begin
        status = ST_AGED;
        aged++;
      end
      return {OP_ARRIVAL, status, 1'b1, found_in_list, 5'b0, request[71:64], handle};
    endfunction

    function logic [39:0] post(logic [95:0] request);
      entry_t     entry;
      int         bin;
      logic [2:0] status;

      entry.match      = request[63:0];
      entry.any_source = request[93];
      entry.handle     = request[91:72];
      entry.stamp      = stamp;
      stamp++;
      status = ST_OK;

      if (request[92]) begin
        status = ST_LIST_FULL;
        for (int l = 0; l < LIST_SLOTS; l++)
          if (!list_live[l]) begin
            list_live[l]  = 1;
            list_entry[l] = entry;
            last_slot = l;
            last_from_list = 1;
            status = ST_OK;
            break;
          end
      end else begin
        bin = bin_of(entry.match.context_id, entry.match.tag);
        last_bin = bin;
        status = ST_BIN_FULL;
        for (int s = 0; s < slots; s++)
          if (!bin_live[bin][s]) begin
            bin_live[bin][s] = 1;
            bin_word[bin][s] = encode(entry);
            last_slot = s;
            status = ST_OK;
            break;
          end
      end
      return {OP_POST, status, 1'b0, request[92], 5'b0, request[71:64], request[91:72]};
    endfunction

    function logic [39:0] configure(logic [95:0] request);
      logic        write;
      logic [7:0]  address;
      logic [31:0] data;
      logic [31:0] value;
      logic [2:0]  status;

      write   = request[80];
      address = request[79:72];
      data    = request[31:0];
      value   = '0;
      status  = ST_OK;
      case (address)
        REG_ID:            value = ID_VALUE;
        REG_CONTROL:       value = '0;
        REG_HASH_SEED:     value = seed;
        REG_STAMP:         value = stamp;
        REG_CORRECTED:     value = corrected;
        REG_UNCORRECTABLE: value = uncorrectable;
        REG_AGED:          value = aged;
        REG_PARAMS:        value = {8'h00, 8'(LIST_SLOTS), 8'(BANKS), 8'(ways)};
        default:           status = ST_BAD_REQUEST;
      endcase

      if (write && status == ST_OK) begin
        value = '0;
        case (address)
          REG_CONTROL: if (data[0]) flush();
          REG_HASH_SEED: begin
            seed = data;
            flush();
          end
          REG_STAMP:         stamp = data;
          REG_CORRECTED:     corrected = '0;
          REG_UNCORRECTABLE: uncorrectable = '0;
          REG_AGED:          aged = '0;
          default: ;
        endcase
      end
      if (status != ST_OK)
        value = '0;
      return {OP_CONFIG, status, 3'b000, value};
    endfunction

  endclass

endpackage
