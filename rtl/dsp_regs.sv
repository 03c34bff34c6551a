// ---------------------------------------------------------------------------
// dsp_regs.sv : clk_dsp side of the APB handshake and registers
// ---------------------------------------------------------------------------

module dsp_regs #(
  parameter int TAPS = 1
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_int,

  // Handshake with the pclk side
  input  logic        request,
  input  logic [13:0] hold_address,
  input  logic        hold_write,
  input  logic [31:0] hold_write_data,
  output logic        acknowledge,
  output logic        dsp_ready,
  output logic [31:0] response_data,
  output logic        response_error,

  // Coefficient banks
  output logic        coef_write,
  output logic [1:0]  coef_set,
  output logic        coef_tap,
  output logic [2:0]  coef_index,
  output logic [27:0] coef_write_data,
  input  logic [27:0] coef_read_data,

  // Swap
  output logic        swap_request,
  output logic [1:0]  swap_target,
  input  logic [1:0]  active_set,
  input  logic        swap_pending,
  input  logic [1:0]  pending_set,
  input  logic [15:0] swap_vector,

  // Capture
  output logic        capture_arm,
  output logic        memory_read,
  output logic        memory_output,
  output logic [7:0]  memory_row,
  output logic [2:0]  memory_lane,
  input  logic [31:0] memory_read_data,
  input  logic        capture_busy,
  input  logic        capture_done
);

  // Word addresses, apb_paddr[15:2]
  localparam logic [13:0] ADDRESS_STATE       = 14'h0001;
  localparam logic [13:0] ADDRESS_SWAP        = 14'h0002;
  localparam logic [13:0] ADDRESS_SWAP_VECTOR = 14'h0003;
  localparam logic [13:0] ADDRESS_CAPTURE     = 14'h0004;
  localparam logic        TWO_TAPS            = (TAPS == 2);

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    MEMORY_ADDRESS,
    MEMORY_DATA
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        accept;
  logic        command_write;
  logic [13:0] command_address;
  // Write data bits that belong to no field are never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] command_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        execute;
  logic        is_state;
  logic        is_swap;
  logic        is_swap_vector;
  logic        is_capture;
  logic        is_coef;
  logic        is_memory;
  logic        refused;
  logic [31:0] register_data;
  logic        response_load;
  logic [32:0] response_next;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // DSP_READY rises only while the request is low, so that a request raised
  // before a reset is never executed after it.
  always_ff @(posedge clk) begin
    if (rst_int)
      dsp_ready <= 1'b0;
    else if (!request_sync)
      dsp_ready <= 1'b1;
  end

  // Command from the pclk hold registers, stable while the request is high
  assign accept = dsp_ready & request_sync & ~acknowledge & (state == IDLE);

  gated_register #(
    .WIDTH (47)
  ) u_command (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .d           ({hold_write, hold_address, hold_write_data}),
    .q           ({command_write, command_address, command_data})
  );

  // Address decode
  assign is_state       = command_address == ADDRESS_STATE;
  assign is_swap        = command_address == ADDRESS_SWAP;
  assign is_swap_vector = command_address == ADDRESS_SWAP_VECTOR;
  assign is_capture     = command_address == ADDRESS_CAPTURE;
  assign is_coef        = command_address[13:6] == 8'h01 && command_address[2:0] < 3'd5 && (TWO_TAPS || !command_address[3]);
  assign is_memory      = command_address[13:12] == 2'b10;

  assign coef_set      = command_address[5:4];
  assign coef_tap      = command_address[3];
  assign coef_index    = command_address[2:0];
  assign memory_output = command_address[11];
  assign memory_row    = command_address[10:3];
  assign memory_lane   = command_address[2:0];

  // Unlisted fields of the write data are ignored
  assign coef_write_data = {command_data[29:16], command_data[13:0]};
  assign swap_target     = command_data[1:0];

  // Refusals
  always_comb begin
    if (is_state || is_swap_vector)
      refused = command_write;
    else if (is_swap)
      refused = !command_write || swap_pending || swap_target == active_set;
    else if (is_capture)
      refused = !command_write || capture_busy;
    else if (is_coef)
      refused = command_write && (coef_set == active_set || (swap_pending && coef_set == pending_set));
    else if (is_memory)
      refused = command_write || capture_busy;
    else
      refused = 1'b1;
  end

  // Effects
  assign execute      = state == EXECUTE;
  assign coef_write   = execute & is_coef & command_write & ~refused;
  assign swap_request = execute & is_swap & ~refused;
  assign capture_arm  = execute & is_capture & ~refused;
  assign memory_read  = execute & is_memory & ~refused;

  // Register read data
  always_comb begin
    if (is_state)
      register_data = {25'd0, capture_done, capture_busy, pending_set, swap_pending, active_set};
    else if (is_swap_vector)
      register_data = {16'd0, swap_vector};
    else
      register_data = {2'd0, coef_read_data[27:14], 2'd0, coef_read_data[13:0]};
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (rst_int)
      state <= IDLE;
    else begin
      case (state)
        IDLE:
          if (accept)
            state <= EXECUTE;
        EXECUTE:
          if (memory_read)
            state <= MEMORY_ADDRESS;
          else
            state <= IDLE;
        MEMORY_ADDRESS:
          state <= MEMORY_DATA;
        default:
          state <= IDLE;
      endcase
    end
  end

  // Response held for the pclk side while the acknowledge is high
  assign response_load = (execute & ~memory_read) | (state == MEMORY_DATA);
  assign response_next = (state == MEMORY_DATA)     ? {1'b0, memory_read_data}
                       : (refused || command_write) ? {refused, 32'd0}
                       :                              {1'b0, register_data};

  gated_register #(
    .WIDTH (33)
  ) u_response (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .d           (response_next),
    .q           ({response_error, response_data})
  );

  always_ff @(posedge clk) begin
    if (rst_int)
      acknowledge <= 1'b0;
    else if (response_load)
      acknowledge <= 1'b1;
    else if (!request_sync)
      acknowledge <= 1'b0;
  end

endmodule
