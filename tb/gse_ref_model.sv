package gse_ref_pkg;
  import gse_tb_pkg::*;

  typedef struct packed {
    logic [511:0]     data;
    logic             last;
    logic             error;
    logic [7:0]       source_valid;
    logic [7:0][30:0] source;          // burst that each word waits for
    int unsigned      seq;
    int unsigned      number;
  } line_t;

  typedef struct packed {
    logic [127:0] desc;
    logic [15:0] data;
    logic        error_free;           // the error bit may take either value
    logic        gather;
    logic        scatter;
    int unsigned seq;
    int unsigned lines_end;            // lines due once this descriptor is complete
  } completion_t;

  typedef struct packed {
    int unsigned seq;
    burst_addr_t burst;
  } touched_t;

  typedef struct packed {
    logic [127:0] desc;
    int unsigned  seq;
  } desc_entry_t;

  typedef struct packed {
    logic [511:0] data;
    int unsigned  seq;
  } beat_entry_t;

  class gse_ref_model;
    burst_t      image [burst_addr_t];
    int unsigned last_writer [burst_addr_t];
    line_t       lines [$];
    completion_t completions [$];
    touched_t    touched [$];
    int unsigned lines_due;
    desc_entry_t desc_queue [$];         // descriptors and scatter data for the host to send
    beat_entry_t beat_queue [$];
    int unsigned next_seq;
    int unsigned next_id;
    logic [127:0] sent [int unsigned];  // every descriptor by its seq, for messages

    function new();
      lines_due = 0;
      next_seq = 0;
      next_id = 0;
    endfunction

    // STIMULUS
    function logic [127:0] descriptor(logic [2:0] kind, int unsigned elements, logic [36:0] base,
                                      logic [36:0] stride_or_list);
      next_id++;
      return rng.decorate(make_desc(kind, 8'(next_id), elements, base, stride_or_list));
    endfunction

    function void send(logic [2:0] kind, int unsigned elements, logic [36:0] base, logic [36:0] stride_or_list);
      submit(descriptor(kind, elements, base, stride_or_list));
    endfunction

    function void submit_beats(logic [127:0] desc, logic [511:0] beats [$]);
      execute(desc, next_seq, beats);
      sent[next_seq] = desc;
      desc_queue.push_back('{desc: desc, seq: next_seq});
      foreach (beats[k]) beat_queue.push_back('{data: beats[k], seq: next_seq});
      next_seq++;
    endfunction

    // Scatters get random data
    function void submit(logic [127:0] desc);
      logic [511:0] beats [$];
      int unsigned  elements;
      elements = int'(desc[31:16]) + 1;
      if (is_scatter_kind(desc[2:0])) begin
        for (int unsigned k = 0; k < (elements + 7) / 8; k++) beats.push_back(rng.line());
      end
      submit_beats(desc, beats);
    endfunction

    // MEMORY IMAGE
    function burst_t read_burst(burst_addr_t burst);
      // A wide ?: has both arms evaluated in Verilator, and its read inserts the missing key, so exists() comes first
      // in a branch of its own.
      if (image.exists(burst)) return image[burst];
      return fill_burst(burst);
    endfunction

    function logic [71:0] read_word(logic [36:0] address);
      burst_t value;
      value = read_burst(address[36:6]);
      return value[72 * address[5:3] +: 72];
    endfunction

    function void write_word(logic [36:0] address, logic [71:0] word);
      burst_t value;
      value = read_burst(address[36:6]);
      value[72 * address[5:3] +: 72] = word;
      image[address[36:6]] = value;
    endfunction

    function bit word_bad(logic [71:0] word);
      logic [63:0] data;
      return ecc_decode(word, data) == ECC_BAD;
    endfunction

    // Drops the expectations of everything in flight, as a core reset does
    function void flush();
      desc_queue.delete();
      beat_queue.delete();
      lines.delete();
      completions.delete();
      touched.delete();
      last_writer.delete();
      lines_due = 0;
    endfunction

    // ADDRESSES
    static function logic [36:0] element_address(logic [127:0] desc, int unsigned element, logic [31:0] index);
      logic [36:0] base;
      logic [36:0] stride;
      base = {desc[68:35], 3'b000};
      stride = {desc[108:75], 3'b000};
      case (desc[2:0])
        KIND_VLS, KIND_VSS: return base + 37'(64'(stride) * 64'(element));
        KIND_VLI, KIND_VSI: return base + {2'b00, index, 3'b000};
        default: return base + 37'(64'(element) * 8);
      endcase
    endfunction

    static function logic [36:0] index_address(logic [127:0] desc, int unsigned element);
      return {desc[108:74], 2'b00} + 37'(64'(element) * 4);
    endfunction

    // Reads index i; returns 0 when its word is uncorrectable
    function bit fetch_index(logic [127:0] desc, int unsigned element, output logic [31:0] index,
                             output logic [36:0] address);
      logic [63:0] data;
      address = index_address(desc, element);
      if (ecc_decode(read_word(address), data) == ECC_BAD) begin
        index = '0;
        return 0;
      end
      index = address[2] ? data[63:32] : data[31:0];
      return 1;
    endfunction

    // Bad words that a descriptor may read without using them
    function bit stray_errors(logic [7:0] used [burst_addr_t]);
      burst_t value;
      foreach (used[burst]) begin
        value = read_burst(burst);
        for (int w = 0; w < 8; w++) begin
          if (!used[burst][w] && word_bad(value[72 * w +: 72])) return 1;
        end
      end
      return 0;
    endfunction

    function void mark(ref logic [7:0] used [burst_addr_t], input logic [36:0] address);
      if (!used.exists(address[36:6])) used[address[36:6]] = '0;
      used[address[36:6]][address[5:3]] = 1'b1;
    endfunction

    static function string describe(logic [127:0] desc);
      string kind;
      string field;
      case (desc[2:0])
        KIND_VL: kind = "VL";
        KIND_VLS: kind = "VLS";
        KIND_VLI: kind = "VLI";
        KIND_VS: kind = "VS";
        KIND_VSS: kind = "VSS";
        KIND_VSI: kind = "VSI";
        default: kind = "invalid";
      endcase
      field = "stride";
      if (desc[1]) field = "list";
      return $sformatf("%s of %0d from %h, %s %h", kind, int'(desc[31:16]) + 1, {desc[68:35], 3'b000}, field, desc[108:72]);
    endfunction

    // DESCRIPTORS
    function void execute(logic [127:0] desc, int unsigned seq, logic [511:0] beats [$]);
      completion_t completion;
      completion = '0;
      completion.desc = desc;
      completion.seq = seq;
      completion.data[7:0] = desc[15:8];
      if (is_gather_kind(desc[2:0])) begin
        completion.gather = 1;
        gather(desc, seq, completion);
      end else if (is_scatter_kind(desc[2:0])) begin
        completion.scatter = 1;
        scatter(desc, seq, beats, completion);
      end else begin
        completion.data[9] = 1;
      end
      completion.lines_end = lines_due;
      completions.push_back(completion);
    endfunction

    function void gather(logic [127:0] desc, int unsigned seq, ref completion_t completion);
      int unsigned         elements;
      line_t               line;
      logic [31:0]         index;
      logic [36:0]         address;
      logic [36:0]         index_at;
      logic [63:0]         data;
      logic [7:0]          used [burst_addr_t];
      bit                  must;
      elements = int'(desc[31:16]) + 1;
      must = 0;
      line = '0;
      for (int unsigned i = 0; i < elements; i++) begin
        int unsigned w;
        bit          good;
        w = i % 8;
        index = '0;
        good = 1;
        if (desc[2:0] == KIND_VLI) begin
          good = fetch_index(desc, i, index, index_at);
          mark(used, index_at);
        end
        line.source_valid[w] = 1;
        if (!good) begin
          line.error = 1;
          must = 1;
          line.source[w] = index_at[36:6];
        end else begin
          address = element_address(desc, i, index);
          mark(used, address);
          if (ecc_decode(read_word(address), data) == ECC_BAD) begin
            line.error = 1;
            must = 1;
          end
          line.data[64 * w +: 64] = data;
          line.source[w] = address[36:6];
        end
        if (w == 7 || i == elements - 1) begin
          line.last = (i == elements - 1);
          line.seq = seq;
          line.number = i / 8;
          lines.push_back(line);
          lines_due++;
          line = '0;
        end
      end
      completion.data[8] = must;
      completion.error_free = !must && stray_errors(used);
    endfunction

    function void scatter(logic [127:0] desc, int unsigned seq, logic [511:0] beats [$],
                          ref completion_t completion);
      int unsigned  elements;
      logic [31:0]  index;
      logic [36:0]  address;
      logic [36:0]  index_at;
      logic [63:0]  data;
      logic [63:0]  words [logic [33:0]];
      logic [7:0]   covered [burst_addr_t];
      logic [7:0]   index_used [burst_addr_t];
      bit           must;
      bit           may;
      bit           no_read;
      elements = int'(desc[31:16]) + 1;
      must = 0;
      may = 0;
      // A contiguous scatter must write every full burst without reading it
      no_read = desc[2:0] == KIND_VS;

      for (int unsigned i = 0; i < elements; i++) begin
        data = beats[i / 8][64 * (i % 8) +: 64];
        index = '0;
        if (desc[2:0] == KIND_VSI) begin
          bit good;
          good = fetch_index(desc, i, index, index_at);
          mark(index_used, index_at);
          if (!good) begin
            must = 1;
            continue;
          end
        end
        address = element_address(desc, i, index);
        words[address[36:3]] = data;
        mark(covered, address);
      end
      if (stray_errors(index_used)) may = 1;

      foreach (covered[burst]) begin
        burst_t value;
        burst_t current;
        current = read_burst(burst);
        value = current;
        for (int w = 0; w < 8; w++) begin
          logic [71:0] word;
          word = current[72 * w +: 72];
          if (covered[burst][w]) begin
            if (word_bad(word) && !(no_read && covered[burst] == 8'hFF)) may = 1;
            value[72 * w +: 72] = ecc_encode(words[{burst, 3'(w)}]);
          end else begin
            if (word_bad(word)) must = 1;
            value[72 * w +: 72] = ecc_rewrite(word);
          end
        end
        image[burst] = value;
        last_writer[burst] = seq;
        touched.push_back('{seq: seq, burst: burst});
      end
      completion.data[8] = must;
      completion.error_free = !must && may;
    endfunction

  endclass

endpackage
