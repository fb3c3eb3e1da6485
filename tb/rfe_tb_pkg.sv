// ==========================================================================
// rfe_tb_pkg.sv
// Scoreboard model and stimulus builder of the testbench
// ==========================================================================

package rfe_tb_pkg;

  // ========================================================================
  // Sizes and formats
  // ========================================================================

  localparam int STREAMS     = 4;
  localparam int DOCS        = 4096;
  localparam int DIMS        = 128;
  localparam int TERMS       = 1024;
  localparam int TOPK        = 16;
  localparam int FRAME_BEATS = 32;
  localparam int CAND_BEATS  = 8;
  localparam int QUERY_BEATS = 8224;
  localparam int SPARSE_MAX  = 65535;

  localparam int ERR_POST_LAST  = 0;
  localparam int ERR_POST_DOCID = 4;
  localparam int ERR_POST_KIND  = 8;
  localparam int ERR_EMB_LAST   = 12;

  localparam int PATTERN_RANDOM = 0;
  localparam int PATTERN_VIRUS  = 1;
  localparam int PATTERN_LEVEL  = 2;

  localparam int VECTOR_RANDOM      = 0;
  localparam int VECTOR_CONSTANT    = 1;
  localparam int VECTOR_ALTERNATING = 2;

  typedef struct packed {
    logic [31:0] gap;
    logic [31:0] not_before;
    logic        last;
    logic [63:0] data;
  } post_beat_t;

  typedef struct packed {
    logic [31:0]  gap;
    logic [31:0]  not_before;
    logic         last;
    logic [127:0] data;
  } emb_beat_t;

  function automatic void fail(string message);
    $display("BENCH FAIL: %s (%0.3f ns)", message, $realtime / 1.0ns);
    $error("%s", message);
    $finish;
  endfunction

  function automatic void bench_bug(string message);
    fail({"testbench: ", message});
  endfunction

  // ========================================================================
  // Model and builder
  // ========================================================================

  // Queries are built here beat by beat. Every beat goes to a sender queue
  // and through the scoreboard model, which decodes the streams as the
  // block must and keeps the expected result beats in order.
  class rfe_tb_model;

    function new(int seed);
      rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
      reset_knobs();
      flush();
    endfunction

    // everything in flight is lost in a core reset
    function void flush();
      for (int s = 0; s < STREAMS; s++) begin
        post_queue[s].delete();
        emb_queue[s].delete();
        build_post[s].delete();
      end
      expected_results.delete();
      query_number = 0;
      expected_error = 16'd0;
      expected_drops = 0;
    endfunction

    // ----------------------------------------------------------------------
    // Random numbers
    // ----------------------------------------------------------------------

    logic [63:0] rng_state;

    function logic [63:0] random64();
      rng_state = rng_state ^ (rng_state << 13);
      rng_state = rng_state ^ (rng_state >> 7);
      rng_state = rng_state ^ (rng_state << 17);
      return rng_state;
    endfunction

    function int random_range(int low, int high);
      logic [63:0] span;
      span = 64'(high - low + 1);
      return low + int'(random64() % span);
    endfunction

    function bit random_percent(int percent);
      return random_range(0, 99) < percent;
    endfunction

    // ----------------------------------------------------------------------
    // Scoreboard model
    // ----------------------------------------------------------------------

    post_beat_t        post_queue     [STREAMS][$];
    emb_beat_t         emb_queue      [STREAMS][$];
    post_beat_t        build_post     [STREAMS][$];
    logic [255:0]      frame_word     [64];
    logic signed [7:0] query_vector   [DIMS];
    logic [7:0]        term_weight    [TERMS];
    logic [7:0]        weight_dense;
    logic [7:0]        weight_sparse;
    longint            dense_score    [DOCS];
    longint            sparse_score   [DOCS];
    int                model_beat     [STREAMS];
    logic [15:0]       expected_error;
    longint            expected_drops;
    int                query_number;
    logic [63:0]       expected_results [$];

    function logic expected_emb_last(int index);
      if (index < FRAME_BEATS) begin
        return index == FRAME_BEATS - 1;
      end
      return (index - FRAME_BEATS) % CAND_BEATS == CAND_BEATS - 1;
    endfunction

    function void model_start_query();
      for (int d = 0; d < DOCS; d++) begin
        dense_score[d] = 0;
        sparse_score[d] = 0;
      end
      for (int s = 0; s < STREAMS; s++) begin
        model_beat[s] = 0;
      end
    endfunction

    function void model_decode_frame(int s);
      if (s == 0) begin
        for (int i = 0; i < DIMS; i++) begin
          query_vector[i] = frame_word[i / 32][8 * (i % 32) +: 8];
        end
        weight_dense = frame_word[4][7:0];
        weight_sparse = frame_word[4][15:8];
      end
      if (s >= 2) begin
        for (int t = 512 * (s - 2); t < 512 * (s - 1); t++) begin
          term_weight[t] = frame_word[32 + t / 32][8 * (t % 32) +: 8];
        end
      end
    endfunction

    // every stream's frame beats must reach the model before any candidate beat
    function void model_emb_beat(int s, logic [127:0] data, logic last);
      int index;
      int word;
      int c;
      int k;
      longint sum;
      index = model_beat[s];
      model_beat[s] = index + 1;
      if (index >= QUERY_BEATS) begin
        bench_bug("more embedding beats than a query holds");
      end
      if (last != expected_emb_last(index)) begin
        expected_error[ERR_EMB_LAST + s] = 1'b1;
      end
      if (index < FRAME_BEATS) begin
        word = 16 * s + index / 2;
        if (index % 2 == 0) begin
          frame_word[word][127:0] = data;
        end else begin
          frame_word[word][255:128] = data;
        end
        if (index == FRAME_BEATS - 1) begin
          model_decode_frame(s);
        end
      end else begin
        c = (index - FRAME_BEATS) / CAND_BEATS;
        k = (index - FRAME_BEATS) % CAND_BEATS;
        sum = 0;
        for (int j = 0; j < 16; j++) begin
          sum += longint'(query_vector[16 * k + j]) * longint'($signed(data[8 * j +: 8]));
        end
        dense_score[4 * c + s] += sum;
      end
    endfunction

    // decodes the built beats of one query on one posting stream, framed by the counts
    function void model_post_query(int s);
      int index;
      logic [63:0] data;
      logic [1:0] kind;
      int count;
      int base;
      int term;
      int doc;
      int beat_count;
      int delta;
      int impact;
      logic [63:0] posting;
      index = 0;
      while (1) begin
        if (index >= build_post[s].size()) begin
          bench_bug("posting query without its end-of-query header");
        end
        data = build_post[s][index].data;
        kind = data[63:62];
        if (kind == 2'd1) begin
          if (!build_post[s][index].last) begin
            expected_error[ERR_POST_LAST + s] = 1'b1;
          end
          if (index != build_post[s].size() - 1) begin
            bench_bug("beats behind the end-of-query header");
          end
          break;
        end
        if (kind[1]) begin
          if (!build_post[s][index].last) begin
            expected_error[ERR_POST_LAST + s] = 1'b1;
          end
          expected_error[ERR_POST_KIND + s] = 1'b1;
          index++;
          continue;
        end
        count = int'(data[43:32]);
        base = int'(data[27:16]);
        term = int'(data[9:0]);
        if (build_post[s][index].last != (count == 0)) begin
          expected_error[ERR_POST_LAST + s] = 1'b1;
        end
        index++;
        doc = base;
        beat_count = (count + 3) / 4;
        for (int b = 0; b < beat_count; b++) begin
          if (index >= build_post[s].size()) begin
            bench_bug("list runs past the end of the query");
          end
          posting = build_post[s][index].data;
          if (build_post[s][index].last != (b == beat_count - 1)) begin
            expected_error[ERR_POST_LAST + s] = 1'b1;
          end
          index++;
          for (int k = 0; k < 4; k++) begin
            if (4 * b + k < count) begin
              delta = int'(posting[16 * k + 8 +: 8]);
              impact = int'(posting[16 * k +: 8]);
              doc += delta;
              if (doc >= DOCS) begin
                expected_drops++;
                expected_error[ERR_POST_DOCID + s] = 1'b1;
              end else begin
                sparse_score[doc] += longint'(impact) * longint'(term_weight[term]);
              end
            end
          end
        end
      end
    endfunction

    function longint model_fused(int d);
      longint sparse;
      sparse = sparse_score[d] > SPARSE_MAX ? longint'(SPARSE_MAX) : sparse_score[d];
      return longint'(weight_dense) * dense_score[d] + longint'(weight_sparse) * sparse;
    endfunction

    // ties keep the lower doc ID because candidates arrive in doc ID order
    function void model_finish_query();
      int     best_doc   [TOPK];
      longint best_score [TOPK];
      int     filled;
      int     position;
      longint fused;
      filled = 0;
      for (int d = 0; d < DOCS; d++) begin
        fused = model_fused(d);
        if (fused < -64'sd2147483648 || fused > 64'sd2147483647) begin
          bench_bug("fused score outside 32 bits");
        end
        if (filled < TOPK || fused > best_score[TOPK - 1]) begin
          if (filled < TOPK) begin
            position = filled;
            filled++;
          end else begin
            position = TOPK - 1;
          end
          while (position > 0 && fused > best_score[position - 1]) begin
            best_score[position] = best_score[position - 1];
            best_doc[position] = best_doc[position - 1];
            position--;
          end
          best_score[position] = fused;
          best_doc[position] = d;
        end
      end
      for (int r = 0; r < TOPK; r++) begin
        expected_results.push_back({16'(query_number), 4'(r), 12'(best_doc[r]), 32'(best_score[r])});
      end
      query_number++;
    endfunction

    // ----------------------------------------------------------------------
    // Query builder
    // ----------------------------------------------------------------------

    int          emb_pattern;
    int          emb_gap_percent;
    int          post_gap_percent;
    int          post_hold_until;
    int          vector_mode;
    logic [7:0]  vector_value;
    int          dense_weight_set;
    int          sparse_weight_set;
    int          term_weight_low;
    int          term_weight_high;
    int          term_weight_fixed [TERMS];
    logic [7:0]  doc_level [DOCS];
    bit          doc_level_random [DOCS];
    int          emb_flip_stream [$];
    int          emb_flip_index  [$];
    logic [255:0] built_word [64];

    function void reset_knobs();
      emb_pattern = PATTERN_RANDOM;
      emb_gap_percent = 0;
      post_gap_percent = 0;
      post_hold_until = 0;
      vector_mode = VECTOR_RANDOM;
      vector_value = 8'd0;
      dense_weight_set = -1;
      sparse_weight_set = -1;
      term_weight_low = 0;
      term_weight_high = 255;
      for (int t = 0; t < TERMS; t++) begin
        term_weight_fixed[t] = -1;
      end
      for (int d = 0; d < DOCS; d++) begin
        doc_level[d] = 8'd0;
        doc_level_random[d] = 1'b1;
      end
    endfunction

    function int stream_gap(int percent);
      if (percent > 0 && random_percent(percent)) begin
        return random_range(1, 3);
      end
      return 0;
    endfunction

    function void emb_push(int s, logic [127:0] data, logic last);
      int flip;
      int index;
      index = model_beat[s];
      flip = 0;
      for (int i = 0; i < emb_flip_stream.size(); i++) begin
        if (emb_flip_stream[i] == s && emb_flip_index[i] == index) begin
          flip = 1;
        end
      end
      emb_queue[s].push_back('{gap: 32'(stream_gap(emb_gap_percent)), not_before: 32'd0,
                               last: last ^ flip[0], data: data});
      model_emb_beat(s, data, last ^ flip[0]);
    endfunction

    function logic [127:0] candidate_beat(int doc, int k);
      logic [127:0] data;
      if (emb_pattern == PATTERN_VIRUS) begin
        return k % 2 == 0 ? {16{8'h55}} : {16{8'hAA}};
      end
      if (emb_pattern == PATTERN_LEVEL && !doc_level_random[doc]) begin
        return {16{doc_level[doc]}};
      end
      data = {random64(), random64()};
      return data;
    endfunction

    // frame beats of every stream first, so that the model holds the query
    // vector before it scores a candidate
    function void make_query();
      logic [7:0] value;
      int s;
      int b;
      int c;
      int k;
      model_start_query();
      for (int w = 0; w < 64; w++) begin
        built_word[w] = {random64(), random64(), random64(), random64()};
      end
      for (int i = 0; i < DIMS; i++) begin
        if (vector_mode == VECTOR_RANDOM) begin
          value = 8'(random64());
        end else if (vector_mode == VECTOR_CONSTANT) begin
          value = vector_value;
        end else begin
          value = i % 2 == 0 ? 8'h55 : 8'hAA;
        end
        built_word[i / 32][8 * (i % 32) +: 8] = value;
      end
      built_word[4][7:0] = dense_weight_set >= 0 ? 8'(dense_weight_set) : 8'(random64());
      built_word[4][15:8] = sparse_weight_set >= 0 ? 8'(sparse_weight_set) : 8'(random64());
      for (int t = 0; t < TERMS; t++) begin
        value = term_weight_fixed[t] >= 0 ? 8'(term_weight_fixed[t]) : 8'(random_range(term_weight_low, term_weight_high));
        built_word[32 + t / 32][8 * (t % 32) +: 8] = value;
      end
      for (int i = 0; i < STREAMS * FRAME_BEATS; i++) begin
        s = i / FRAME_BEATS;
        b = i % FRAME_BEATS;
        emb_push(s, b % 2 == 0 ? built_word[16 * s + b / 2][127:0] : built_word[16 * s + b / 2][255:128],
                 b == FRAME_BEATS - 1);
      end
      for (int i = 0; i < DOCS * CAND_BEATS; i++) begin
        s = i / (DOCS / STREAMS * CAND_BEATS);
        c = i / CAND_BEATS % (DOCS / STREAMS);
        k = i % CAND_BEATS;
        emb_push(s, candidate_beat(4 * c + s, k), k == CAND_BEATS - 1);
      end
      emb_flip_stream.delete();
      emb_flip_index.delete();
    endfunction

    // The frame of a query without its candidate beats. Its postings are
    // decoded and counted as usual, but the query never ends and gives no
    // result, so a core reset must follow before any other query.
    function void make_frame();
      int kept [STREAMS];
      for (int s = 0; s < STREAMS; s++) begin
        kept[s] = emb_queue[s].size() + FRAME_BEATS;
      end
      make_query();
      for (int s = 0; s < STREAMS; s++) begin
        while (emb_queue[s].size() > kept[s]) begin
          void'(emb_queue[s].pop_back());
        end
      end
    endfunction

    function void post_push(int s, logic [63:0] data, logic last, int not_before = 0);
      if (not_before < post_hold_until) begin
        not_before = post_hold_until;
      end
      build_post[s].push_back('{gap: 32'(stream_gap(post_gap_percent)), not_before: 32'(not_before),
                                last: last, data: data});
    endfunction

    function logic [63:0] header(int kind, int count, int base, int term);
      logic [63:0] data;
      data = random64() & {2'b00, 18'h3FFFF, 12'd0, 4'hF, 12'd0, 6'h3F, 10'd0};
      data[63:62] = 2'(kind);
      data[43:32] = 12'(count);
      data[27:16] = 12'(base);
      data[9:0] = 10'(term);
      return data;
    endfunction

    // a list of (delta, impact) postings; idle slots of the last beat hold noise
    function void add_list(int s, int term, int base, int deltas[$], int impacts[$],
                                     int not_before = 0);
      int count;
      logic [63:0] data;
      count = deltas.size();
      post_push(s, header(0, count, base, term), count == 0, not_before);
      for (int b = 0; b < (count + 3) / 4; b++) begin
        data = random64();
        for (int k = 0; k < 4; k++) begin
          if (4 * b + k < count) begin
            data[16 * k +: 16] = {8'(deltas[4 * b + k]), 8'(impacts[4 * b + k])};
          end
        end
        post_push(s, data, 4 * b + 4 >= count, not_before);
      end
    endfunction

    // a list given by doc IDs in rising order; gaps past 255 take impact-0 skips
    function void add_docs(int s, int term, int docs[$], int impacts[$], int not_before = 0);
      int deltas [$];
      int values [$];
      int doc;
      int step;
      int base;
      base = docs.size() == 0 ? 0 : docs[0];
      doc = base;
      for (int i = 0; i < docs.size(); i++) begin
        step = docs[i] - doc;
        if (step < 0) begin
          bench_bug("doc IDs of a list must not fall");
        end
        while (step > 255) begin
          deltas.push_back(255);
          values.push_back(0);
          step -= 255;
        end
        deltas.push_back(step);
        values.push_back(impacts[i]);
        doc = docs[i];
      end
      add_list(s, term, base, deltas, values, not_before);
    endfunction

    function void add_end(int s, int not_before = 0);
      post_push(s, {2'b01, 62'd0}, 1'b1, not_before);
    endfunction

    // rising lists of 60 postings whose doc IDs trail the sweep of the query
    // before, list j starting lag lists behind it; conflict-free lists put
    // stream s in partition s, one posting a bank in every beat
    function void add_trailing_lists(int s, int first, int last, int lag, bit conflict_free,
                                     int impact_low, int impact_high);
      int deltas [$];
      int impacts [$];
      int base;
      int span;
      span = conflict_free ? 256 : 512;
      for (int j = first; j < last; j++) begin
        deltas.delete();
        impacts.delete();
        base = 64 * (j - lag);
        if (base < 0) begin
          base = 0;
        end
        base = base % (DOCS - span);
        for (int i = 0; i < 60; i++) begin
          if (conflict_free) begin
            deltas.push_back(i == 0 ? s : 4);
          end else begin
            deltas.push_back(random_range(0, 7));
          end
          impacts.push_back(random_range(impact_low, impact_high));
        end
        add_list(s, random_range(0, TERMS - 1), base, deltas, impacts);
      end
    endfunction

    // one conflict-free list with no header between its beats
    function void add_long_list(int s, int count);
      int deltas [$];
      int impacts [$];
      for (int i = 0; i < count; i++) begin
        deltas.push_back(i == 0 ? s : 4);
        impacts.push_back(random_range(1, 255));
      end
      add_list(s, random_range(0, TERMS - 1), 0, deltas, impacts);
    endfunction

    // full lists of 4,095 postings that all fall past doc ID 4,095
    function void add_drop_lists(int s, int lists, int max_delta, int impact_low, int impact_high);
      int deltas [$];
      int impacts [$];
      for (int j = 0; j < lists; j++) begin
        deltas.delete();
        impacts.delete();
        for (int i = 0; i < 4095; i++) begin
          deltas.push_back(i == 0 ? random_range(1, 255) : random_range(0, max_delta));
          impacts.push_back(random_range(impact_low, impact_high));
        end
        add_list(s, random_range(0, TERMS - 1), DOCS - 1, deltas, impacts);
      end
    endfunction

    function void add_random_lists(int s, int lists, int max_count);
      int deltas [$];
      int impacts [$];
      int count;
      int base;
      int doc;
      int delta;
      for (int j = 0; j < lists; j++) begin
        deltas.delete();
        impacts.delete();
        count = random_range(0, max_count);
        base = random_range(0, DOCS - 1);
        doc = base;
        for (int i = 0; i < count; i++) begin
          delta = random_percent(5) ? 255 : random_range(0, 47);
          if (doc + delta >= DOCS) begin
            delta = 0;
          end
          doc += delta;
          deltas.push_back(delta);
          impacts.push_back(random_percent(10) ? 0 : random_range(1, 255));
        end
        add_list(s, random_range(0, TERMS - 1), base, deltas, impacts);
      end
    endfunction

    // the model decodes each stream's beats of the query, then they go out
    function void finish_query();
      for (int s = 0; s < STREAMS; s++) begin
        model_post_query(s);
        while (build_post[s].size() != 0) begin
          post_queue[s].push_back(build_post[s].pop_front());
        end
      end
      model_finish_query();
    endfunction

    // a whole query with random content and short random lists
    function void random_query(int lists, int max_count);
      make_query();
      for (int s = 0; s < STREAMS; s++) begin
        add_random_lists(s, lists, max_count);
        add_end(s);
      end
      finish_query();
    endfunction

    // all 16 results come from the first 16 candidates of one shard, at
    // levels lowest to lowest + 15 in rising order or shuffled, and every
    // other doc sits at the floor level, so that its top-16 fills and empties
    // completely; the postings count for nothing here
    function void ranking_query(int shard, bit rising, int lowest = 1, int floor = -100);
      int order [16];
      int other;
      int swap;
      reset_knobs();
      vector_mode = VECTOR_CONSTANT;
      vector_value = 8'h01;
      dense_weight_set = 1;
      sparse_weight_set = 0;
      emb_pattern = PATTERN_LEVEL;
      for (int d = 0; d < DOCS; d++) begin
        doc_level_random[d] = 1'b0;
        doc_level[d] = 8'(floor);
      end
      for (int i = 0; i < 16; i++) begin
        order[i] = lowest + i;
      end
      if (!rising) begin
        for (int i = 15; i > 0; i--) begin
          other = random_range(0, i);
          swap = order[i];
          order[i] = order[other];
          order[other] = swap;
        end
      end
      for (int i = 0; i < 16; i++) begin
        doc_level[4 * i + shard] = 8'(order[i]);
      end
      make_query();
      for (int s = 0; s < STREAMS; s++) begin
        add_random_lists(s, 3, 12);
        add_end(s);
      end
      finish_query();
    endfunction

    // Every result comes from one shard at local indices with bit 8 set,
    // half of them with bit 9 too, so that each top-16 entry holds high
    // index bits. Rising levels insert every candidate at the top. Otherwise
    // 24 candidates share six levels, so that ties decide the order, and
    // the last one sits at local index 1,023.
    function void spread_query(int shard, bit rising);
      int count;
      int index;
      reset_knobs();
      vector_mode = VECTOR_CONSTANT;
      vector_value = 8'h01;
      dense_weight_set = 1;
      sparse_weight_set = 0;
      emb_pattern = PATTERN_LEVEL;
      for (int d = 0; d < DOCS; d++) begin
        doc_level_random[d] = 1'b0;
        doc_level[d] = 8'h9C;
      end
      count = rising ? 16 : 24;
      for (int i = 0; i < count; i++) begin
        index = i < count / 2 ? 256 + 20 * i : 768 + 21 * (i - count / 2);
        if (i == count - 1) begin
          index = 1023;
        end
        doc_level[4 * index + shard] = rising ? 8'(i + 1) : 8'(random_range(1, 6));
      end
      make_query();
      for (int s = 0; s < STREAMS; s++) begin
        add_random_lists(s, 3, 12);
        add_end(s);
      end
      finish_query();
    endfunction

    // lists that reach across all doc IDs and every bank
    function void add_full_range_lists(int s, int lists);
      int deltas [$];
      int impacts [$];
      int base;
      int doc;
      int delta;
      for (int j = 0; j < lists; j++) begin
        deltas.delete();
        impacts.delete();
        base = random_range(0, 15);
        doc = base;
        for (int i = 0; i < 60; i++) begin
          delta = random_range(1, 135);
          if (doc + delta >= DOCS) begin
            delta = 0;
          end
          doc += delta;
          deltas.push_back(delta);
          impacts.push_back(random_range(1, 255));
        end
        add_list(s, random_range(0, TERMS - 1), base, deltas, impacts);
      end
    endfunction

    // ----------------------------------------------------------------------
    // Case from the Python model
    // ----------------------------------------------------------------------

    // frame beats of every stream go first, as in make_query
    function void case_emb_beat(int s, logic [127:0] data, logic last);
      emb_queue[s].push_back('{gap: 32'd0, not_before: 32'd0, last: last, data: data});
      model_emb_beat(s, data, last);
    endfunction

    function void case_post_beat(int s, logic [63:0] data, logic last);
      build_post[s].push_back('{gap: 32'd0, not_before: 32'd0, last: last, data: data});
    endfunction

    // ----------------------------------------------------------------------
    // Bank probes
    // ----------------------------------------------------------------------

    // probe doc of partition p, bank b, bank word w, field f
    function int probe_doc(int p, int b, int w, int f);
      return 64 * w + 16 * f + 4 * b + p;
    endfunction

    function void add_bank_lists(int s, int p, int b, int w, int visible);
      int docs [$];
      int impacts [$];
      int doc;

      // one field in consecutive cycles, padded with impact-0 postings
      docs.delete();
      impacts.delete();
      doc = probe_doc(p, b, w, visible);
      for (int i = 0; i < 8; i++) begin
        docs.push_back(doc);
        impacts.push_back(i % 4 == 0 ? random_range(40, 120) : 0);
      end
      add_docs(s, 1, docs, impacts);

      // four fields of one word in one beat
      docs.delete();
      impacts.delete();
      for (int f = 0; f < 4; f++) begin
        docs.push_back(probe_doc(p, b, w, f));
        impacts.push_back(f == visible ? random_range(40, 120) : random_range(1, 30));
      end
      add_docs(s, 1, docs, impacts);

      // one field four times in one beat
      docs.delete();
      impacts.delete();
      for (int i = 0; i < 4; i++) begin
        docs.push_back(doc);
        impacts.push_back(random_range(40, 120));
      end
      add_docs(s, 1, docs, impacts);

      // four fields of one word in consecutive cycles
      docs.delete();
      impacts.delete();
      for (int f = 0; f < 4; f++) begin
        for (int i = 0; i < 4; i++) begin
          docs.push_back(probe_doc(p, b, w, f));
          if (i != 0) begin
            impacts.push_back(0);
          end else begin
            impacts.push_back(f == visible ? random_range(40, 120) : random_range(1, 30));
          end
        end
      end
      add_docs(s, 1, docs, impacts);
    endfunction

  endclass

endpackage
