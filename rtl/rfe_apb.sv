// ==========================================================================
// rfe_apb.sv
// APB4 slave and request side of the register crossing
// ==========================================================================

module rfe_apb
  import rfe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic [11:0] paddr,
  input  logic        psel,
  // An access starts on psel alone, and only ERROR [15:0] is writable.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        request,
  output logic [2:0]  request_register,
  output logic        request_write,
  output logic [15:0] request_data,
  output logic [1:0]  request_strobe,
  input  logic        acknowledge,
  input  logic [31:0] core_read_data,
  input  logic        core_ready
);

  localparam logic [31:0] ID_VALUE = {ID_CODE, REVISION, 8'(MAC_LANES)};

  // ------------------------------------------------------------------------
  // Synchronizers
  // ------------------------------------------------------------------------

  logic acknowledge_sync;
  logic core_ready_sync;

  rfe_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk (clk),
    .d   ({acknowledge, core_ready}),
    .q   ({acknowledge_sync, core_ready_sync})
  );

  // ------------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------------

  logic [9:0] word_index;
  logic       aligned;
  logic       mapped;
  logic       local_access;
  logic       local_error;

  // 0 ID, 1 STATUS, 2 ERROR, 3 QUERY_COUNT, 4 DROP_COUNT
  assign word_index   = paddr[11:2];
  assign aligned      = (paddr[1:0] == 2'b00);
  assign mapped       = aligned & (word_index <= 10'd4);
  assign local_error  = ~mapped | (pwrite & (word_index != 10'd2));
  assign local_access = local_error | (word_index == 10'd0);

  // ------------------------------------------------------------------------
  // Access sequence
  // ------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    WAIT_IDLE,
    WAIT_ACKNOWLEDGE,
    RESPOND
  } state_t;

  state_t state;
  logic   take_request;

  assign take_request = (state == IDLE) & psel & ~local_access & core_ready_sync;

  // The request fields have no reset. The core can still see a request for
  // two clk edges after an APB reset has started, and must then take the
  // fields of that request, not cleared ones.
  always_ff @(posedge clk) begin
    if (take_request && !reset) begin
      request_register <= word_index[2:0];
      request_write    <= pwrite;
      request_data     <= pwdata[15:0];
      request_strobe   <= pstrb[1:0];
    end
  end

  // An access starts in its setup phase, or in an access phase that was not
  // seen starting (the APB side came out of reset in the middle of it).
  always_ff @(posedge clk) begin
    if (reset) begin
      state   <= IDLE;
      request <= 1'b0;
      prdata  <= 32'd0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (psel) begin
            if (local_access) begin
              state   <= RESPOND;
              pready  <= 1'b1;
              pslverr <= local_error;
              prdata  <= local_error ? 32'd0 : ID_VALUE;
            end else if (!core_ready_sync) begin
              state   <= RESPOND;
              pready  <= 1'b1;
              pslverr <= 1'b1;
              prdata  <= 32'd0;
            end else begin
              state <= WAIT_IDLE;
            end
          end
        end

        // the acknowledge of any earlier request must have fallen
        WAIT_IDLE: begin
          if (!core_ready_sync) begin
            state   <= RESPOND;
            pready  <= 1'b1;
            pslverr <= 1'b1;
            prdata  <= 32'd0;
          end else if (!acknowledge_sync) begin
            state   <= WAIT_ACKNOWLEDGE;
            request <= 1'b1;
          end
        end

        WAIT_ACKNOWLEDGE: begin
          if (!core_ready_sync) begin
            state   <= RESPOND;
            request <= 1'b0;
            pready  <= 1'b1;
            pslverr <= 1'b1;
            prdata  <= 32'd0;
          end else if (acknowledge_sync) begin
            state   <= RESPOND;
            request <= 1'b0;
            pready  <= 1'b1;
            pslverr <= 1'b0;
            prdata  <= request_write ? 32'd0 : core_read_data;
          end
        end

        RESPOND: begin
          state   <= IDLE;
          pready  <= 1'b0;
          pslverr <= 1'b0;
          prdata  <= 32'd0;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
