// Storage and fault hooks shared by the testbench and its SRAM model.
package tme_tb_pkg;

  localparam int MAX_BANKS  = 4;
  localparam int MAX_WAYS   = 8;
  localparam int NAMED_IDS  = MAX_BANKS * MAX_WAYS;
  localparam int SPARE_IDS  = 8;                        // macros whose name gives no bank and way
  localparam int MACRO_IDS  = NAMED_IDS + SPARE_IDS;
  localparam int WORDS      = 256;

  // SRAM CONTENTS
  logic [127:0] memory [MACRO_IDS][WORDS];

  // MACRO REGISTRY
  int    attached = 0;
  int    attach_errors = 0;
  bit    named [NAMED_IDS];
  string macro_path [MACRO_IDS];
  int    spare_next = NAMED_IDS;

  // ACCESS TRACE
  // Each access of a macro as {macro, write, data class, address}. The class is that of the
  // word written or of the stored word read: 0 all zeros, 1 all ones, 2 anything else.
  bit          trace_on = 0;
  logic [16:0] trace [$];

  // WRITE LOG
  // Every write as {macro, address, word}, for the bench's check of the write buffers
  bit           write_log_on = 0;
  logic [141:0] write_log [$];

  // READ LOG
  // Every read as {macro, address}, for the bench's check that only arrivals read
  bit          read_log_on = 0;
  logic [13:0] read_log [$];

  // WATCHED WORD
  // The first access to one word after watch() is called
  bit           watch_on = 0;
  int           watch_id = 0;
  int           watch_address = 0;
  bit           watch_seen = 0;
  bit           watch_write = 0;
  realtime      watch_time = 0;
  logic [127:0] watch_word = '0;

  // STUCK-AT FAULT
  bit   stuck_on = 0;
  int   stuck_id = 0;
  int   stuck_bit = 0;
  logic stuck_value = 1'b0;

  function automatic int macro_id(int bank, int way);
    return bank * MAX_WAYS + way;
  endfunction

  // Number written after the first occurrence of key, skipping any brackets or escapes.
  function automatic int number_after(string path, string key);
    int value;
    int position;
    value = -1;
    position = -1;
    for (int i = 0; i + key.len() <= path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key) begin
        position = i + key.len();
        break;
      end
    if (position < 0)
      return -1;
    while (position < path.len() && (path[position] < "0" || path[position] > "9")) begin
      if (path[position] == ".")
        return -1;
      position++;
    end
    while (position < path.len() && path[position] >= "0" && path[position] <= "9") begin
      if (value < 0)
        value = 0;
      value = value * 10 + (path[position] - "0");
      position++;
    end
    return value;
  endfunction

  // Gives each macro instance its own storage, named by bank and way where the path allows.
  function automatic int attach(string path);
    int bank;
    int way;
    int id;
    bank = number_after(path, "u_bank");
    way  = number_after(path, "gen_way");
    if (bank >= 0 && bank < MAX_BANKS && way >= 0 && way < MAX_WAYS && !named[macro_id(bank, way)]) begin
      id = macro_id(bank, way);
      named[id] = 1;
    end else begin
      attach_errors++;
      id = spare_next;
      if (spare_next < MACRO_IDS - 1)
        spare_next++;
      $display("BENCH NOTE SRAM model %s gives no unique bank and way", path);
    end
    macro_path[id] = path;
    attached++;
    return id;
  endfunction

  function automatic logic [127:0] read_word(int id, logic [7:0] address);
    logic [127:0] word;
    word = memory[id][address];
    if (stuck_on && stuck_id == id)
      word[stuck_bit] = stuck_value;
    return word;
  endfunction

  function automatic logic [1:0] word_class(logic [127:0] word);
    if (word === '0)
      return 2'd0;
    if (word === '1)
      return 2'd1;
    return 2'd2;
  endfunction

  function automatic void record(int id, logic write, logic [7:0] address, logic [127:0] word);
    if (trace_on)
      trace.push_back({6'(id), write, word_class(word), address});
    if (write_log_on && write)
      write_log.push_back({6'(id), address, word});
    if (read_log_on && !write)
      read_log.push_back({6'(id), address});
    if (watch_on && !watch_seen && id == watch_id && int'(address) == watch_address) begin
      watch_seen  = 1;
      watch_write = write;
      watch_time  = $realtime;
      watch_word  = word;
    end
  endfunction

  function automatic void trace_start();
    trace.delete();
    trace_on = 1;
  endfunction

  // FAULT HOOKS
  function automatic void flip(int bank, int way, int address, logic [127:0] mask);
    int id;
    id = macro_id(bank, way);
    memory[id][address] = memory[id][address] ^ mask;
  endfunction

  function automatic void watch(int bank, int way, int address);
    watch_id      = macro_id(bank, way);
    watch_address = address;
    watch_seen    = 0;
    watch_on      = 1;
  endfunction

  function automatic logic [127:0] stored(int bank, int way, int address);
    return memory[macro_id(bank, way)][address];
  endfunction

  function automatic void set_stuck(int bank, int way, int bit_index, logic value);
    stuck_id    = macro_id(bank, way);
    stuck_bit   = bit_index;
    stuck_value = value;
    stuck_on    = 1;
  endfunction

  function automatic void clear_stuck();
    stuck_on = 0;
  endfunction

  // True when every bank and way below the given sizes has exactly one macro.
  function automatic bit complete(int banks, int ways);
    if (attached != banks * ways || attach_errors != 0)
      return 0;
    for (int b = 0; b < banks; b++)
      for (int w = 0; w < ways; w++)
        if (!named[macro_id(b, w)])
          return 0;
    return 1;
  endfunction

endpackage
