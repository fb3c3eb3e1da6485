// ==========================================================================
// rfe_query_load.sv
// Query frames into two query buffers and query broadcast
// ==========================================================================

module rfe_query_load (
  input  logic              clk,
  input  logic              reset,

  input  logic [3:0]        write_request,
  input  logic [3:0][3:0]   write_row,
  input  logic [3:0][255:0] write_data,
  output logic [3:0]        write_grant,
  output logic              load_open,
  input  logic [3:0]        frame_start,
  output logic              frame_started,

  input  logic              eoq_done,
  output logic              query_open,

  input  logic [3:0]        term_request,
  input  logic [3:0][4:0]   term_row,
  input  logic [3:0][4:0]   term_byte,
  output logic [3:0]        term_grant,
  output logic [3:0]        term_return,
  output logic [7:0]        term_weight,

  input  logic [3:0]        lane_credit_ok,
  input  logic [3:0]        lane_query_wait,
  output logic              query_issue,
  output logic              query_return,
  output logic [127:0]      query_data,
  output logic              query_sent
);

  // ------------------------------------------------------------------------
  // Buffer state
  // ------------------------------------------------------------------------

  // Buffer b holds a frame from its completion until every stream has ended
  // that query and its query beats are sent.
  logic [1:0] loaded;
  logic [1:0] ended;
  logic [1:0] sent;
  logic [1:0] release_buffer;
  logic       load_buffer;
  logic       posting_buffer;
  logic       broadcast_buffer;
  logic [5:0] words_written;
  logic       frame_open;
  logic       frame_complete;
  logic       broadcast_done;

  assign release_buffer = loaded & ended & sent;
  assign load_open      = ~loaded[load_buffer];
  assign query_open     = loaded[posting_buffer] & ~ended[posting_buffer];

  always_ff @(posedge clk) begin
    if (reset) begin
      loaded           <= 2'b00;
      ended            <= 2'b00;
      sent             <= 2'b00;
      load_buffer      <= 1'b0;
      posting_buffer   <= 1'b0;
      broadcast_buffer <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (release_buffer[b]) begin
          loaded[b] <= 1'b0;
          ended[b]  <= 1'b0;
          sent[b]   <= 1'b0;
        end else begin
          if (frame_complete && (load_buffer == 1'(b))) begin
            loaded[b] <= 1'b1;
          end
          if (eoq_done && (posting_buffer == 1'(b))) begin
            ended[b] <= 1'b1;
          end
          if (broadcast_done && (broadcast_buffer == 1'(b))) begin
            sent[b] <= 1'b1;
          end
        end
      end

      if (frame_complete) begin
        load_buffer <= ~load_buffer;
      end
      if (eoq_done) begin
        posting_buffer <= ~posting_buffer;
      end
      if (broadcast_done) begin
        broadcast_buffer <= ~broadcast_buffer;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Frame load, one word a cycle
  // ------------------------------------------------------------------------

  logic [3:0] write_candidates;

  assign write_candidates = write_request & {4{load_open}};

  rfe_arbiter #(
    .N (4)
  ) u_write_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (write_candidates),
    .grant   (write_grant)
  );

  logic         write_enable;
  logic [5:0]   write_address;
  logic [255:0] write_word;

  always_comb begin
    write_enable  = (write_grant != 4'd0);
    write_address = 6'd0;
    write_word    = '0;
    for (int s = 0; s < 4; s++) begin
      if (write_grant[s]) begin
        write_address = write_address | {2'(s), write_row[s]};
        write_word    = write_word | write_data[s];
      end
    end
  end

  assign frame_complete = write_enable & (words_written == 6'd63);

  always_ff @(posedge clk) begin
    if (reset) begin
      words_written <= 6'd0;
      frame_open    <= 1'b0;
      frame_started <= 1'b0;
    end else begin
      if (write_enable) begin
        words_written <= words_written + 6'd1;
      end

      // a query is in flight from its first frame beat
      frame_started <= (frame_start != 4'd0) & ~frame_open;
      if (frame_complete) begin
        frame_open <= 1'b0;
      end else if (frame_start != 4'd0) begin
        frame_open <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Query broadcast: 9 query beats to all four embedding lanes at once
  // ------------------------------------------------------------------------

  // All four lanes wait for the query beats when a frame completes, because
  // each stream's frame follows its candidates of the previous query.
  logic       broadcast_request;
  logic       broadcast_grant;
  logic [3:0] broadcast_beat;
  logic [2:0] broadcast_word;

  assign broadcast_request = loaded[broadcast_buffer] & ~sent[broadcast_buffer]
                           & (lane_credit_ok == 4'hf) & (lane_query_wait == 4'hf);
  assign broadcast_word    = broadcast_beat[3] ? 3'd4 : {1'b0, broadcast_beat[2:1]};
  assign broadcast_done    = broadcast_grant & (broadcast_beat == 4'd8);
  assign query_issue       = broadcast_grant;
  assign query_sent        = broadcast_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      broadcast_beat <= 4'd0;
    end else if (broadcast_grant) begin
      broadcast_beat <= broadcast_done ? 4'd0 : (broadcast_beat + 4'd1);
    end
  end

  // ------------------------------------------------------------------------
  // Read ports and buffers
  // ------------------------------------------------------------------------

  logic [1:0]      read_enable;
  logic [1:0][5:0] read_address;
  logic [3:0]      term_read_return;
  logic            term_return_buffer;

  rfe_weight_read u_weight_read (
    .clk                (clk),
    .reset              (reset),
    .term_buffer        (posting_buffer),
    .term_request       (term_request),
    .term_row           (term_row),
    .term_grant         (term_grant),
    .term_return        (term_read_return),
    .term_return_buffer (term_return_buffer),
    .query_buffer       (broadcast_buffer),
    .query_request      (broadcast_request),
    .query_word         (broadcast_word),
    .query_grant        (broadcast_grant),
    .read_enable        (read_enable),
    .read_address       (read_address)
  );

  logic [255:0] read_data [2];

  // A buffer is written only while it is free, and read only while it is
  // loaded, so the write never meets a read on one port.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic       buffer_write;
    logic [5:0] buffer_address;

    assign buffer_write   = write_enable & (load_buffer == 1'(b));
    assign buffer_address = buffer_write ? write_address : read_address[b];

    rfe_query_ram u_ram (
      .clk        (clk),
      .enable     (buffer_write | read_enable[b]),
      .write      (buffer_write),
      .addr       (buffer_address),
      .write_data (write_word),
      .read_data  (read_data[b])
    );
  end

  // At most one term read returns in a cycle, since all go to one buffer.
  logic [4:0]   return_byte;
  logic [255:0] term_word;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (term_grant[s]) begin
        return_byte <= term_byte[s];
      end
    end
  end

  assign term_word = read_data[term_return_buffer];

  // The weight is registered beside the buffers before it crosses to the
  // streams, so the read and the wire to the ingress get a cycle each.
  always_ff @(posedge clk) begin
    if (reset) begin
      term_return <= 4'd0;
    end else begin
      term_return <= term_read_return;
    end
  end

  always_ff @(posedge clk) begin
    if (term_read_return != 4'd0) begin
      term_weight <= term_word[8*return_byte +: 8];
    end
  end

  // query beat return
  logic broadcast_half;
  logic broadcast_return_buffer;

  always_ff @(posedge clk) begin
    if (reset) begin
      query_return <= 1'b0;
    end else begin
      query_return <= broadcast_grant;
    end
  end

  always_ff @(posedge clk) begin
    broadcast_half          <= broadcast_beat[0];
    broadcast_return_buffer <= broadcast_buffer;
  end

  logic [255:0] query_word;

  assign query_word = read_data[broadcast_return_buffer];
  assign query_data = broadcast_half ? query_word[255:128] : query_word[127:0];

endmodule
