// IEEE 1149.1 test access port with IDCODE, BYPASS and the two BIST registers.
// The update stages (the instruction and the MBIST_START bit) load on the
// falling edge of tck in Update-IR and Update-DR, and the BIST controller looks
// for a rising edge of the start level. MBIST_STATUS captures a copy of the
// controller's status word that we fetch through a four-phase handshake, so
// every capture is one whole state of the controller.

module vmu_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_enable,

  output logic        mbist_start,
  input  logic [27:0] mbist_status,
  output logic        mbist_status_req,
  input  logic        mbist_status_ack
);

  // Controller states, coded as in the standard
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] UPDATE_IR = 4'hD;

  // Instructions
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_START = 4'b0100;
  localparam logic [3:0] MBIST_STATUS = 4'b0101;

  // Version 1, part 16'h564D, no JEDEC manufacturer code
  localparam logic [31:0] IDCODE_VALUE = 32'h1564_D001;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic [31:0] dr_capture;
  logic        start_request;
  logic        tdo_q;
  logic        tdo_enable_q;
  logic        status_req;
  logic        status_ack;
  logic [27:0] status_word;

  // State transitions
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE; // Update-IR
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0001;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // BIST status from the clk domain
  // The controller holds its status word while our request is high. We raise the
  // request, load the word once the acknowledge has crossed back, and drop the
  // request again, so a capture never mixes bits of two states.
  vmu_sync u_status_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_status_ack),
    .q     (status_ack)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_req <= 1'b0;
      status_word <= 28'b0;
    end else if (status_req == status_ack) begin
      if (status_req) begin
        status_word <= mbist_status;
      end
      status_req <= ~status_req;
    end
  end

  assign mbist_status_req = status_req;

  always_comb begin
    case (instruction)
      IDCODE:       dr_capture = IDCODE_VALUE;
      MBIST_START:  dr_capture = {31'b0, start_request};
      MBIST_STATUS: dr_capture = {4'b0, status_word};
      default:      dr_capture = 32'b0;
    endcase
  end

  // Data registers share one shift register, entered at the top bit of each
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 32'b0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
        MBIST_STATUS: dr_shift[27:0] <= {tdi, dr_shift[27:1]};
        default:      dr_shift[0] <= tdi;
      endcase
    end
  end

  // Start request
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_request <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      start_request <= 1'b0;
    end else if (state == UPDATE_DR && instruction == MBIST_START) begin
      start_request <= dr_shift[0];
    end
  end

  assign mbist_start = start_request;

  // Test data out on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
      tdo_enable_q <= 1'b0;
    end else begin
      tdo_q <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
      tdo_enable_q <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

  assign tdo = tdo_q;
  assign tdo_enable = tdo_enable_q;

endmodule
