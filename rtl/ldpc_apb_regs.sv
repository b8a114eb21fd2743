// APB slave on apb_clk: identification, control, status and the counter handshake.
module ldpc_apb_regs (
  input  logic        clk,
  input  logic        rst_n,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // CONTROL TO THE CORE DOMAIN
  output logic        enable,
  output logic [3:0]  max_iterations,

  // STATUS FROM THE CORE DOMAIN, ASYNCHRONOUS
  input  logic        core_ready,
  input  logic        core_busy,

  // COUNTER HANDSHAKE
  output logic        request,
  output logic [2:0]  select,
  output logic        clear,
  input  logic        acknowledge,    // asynchronous
  input  logic [31:0] hold            // stable while acknowledge is high
);

  localparam logic [31:0] ID_VALUE = 32'h4C44_0100;
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CTRL_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] CLEAR_WORD = 10'h003;
  localparam logic [9:0] FIRST_COUNTER_WORD = 10'h004;
  localparam logic [9:0] LAST_COUNTER_WORD = 10'h008;

  // SYNCHRONIZERS
  logic core_ready_sync;
  logic core_busy_sync;
  logic acknowledge_sync;

  ldpc_sync u_ready_sync (
    .clk      (clk),
    .data_in  (core_ready),
    .data_out (core_ready_sync)
  );

  ldpc_sync u_busy_sync (
    .clk      (clk),
    .data_in  (core_busy),
    .data_out (core_busy_sync)
  );

  ldpc_sync u_acknowledge_sync (
    .clk      (clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // DECODE
  logic [9:0] word;
  logic       aligned;
  logic       counter_access;
  logic       clear_access;
  logic       handshake;
  logic       mapped;
  logic       writable;
  logic       read_error;

  assign word = paddr[11:2];
  assign aligned = paddr[1:0] == 2'b00;
  assign counter_access = aligned && word >= FIRST_COUNTER_WORD && word <= LAST_COUNTER_WORD;
  assign clear_access = aligned && word == CLEAR_WORD;
  assign mapped = aligned && (word <= CLEAR_WORD || counter_access);
  assign writable = aligned && (word == CTRL_WORD || word == CLEAR_WORD);
  assign read_error = !pwrite && clear_access;
  assign handshake = pwrite ? clear_access && pwdata[0] : counter_access;

  // ACCESS STATE
  // Responses are registered because the APB input and output budgets leave no room for a
  // combinational path. A response prepared in the setup phase gives an access without wait states.
  logic        respond;
  logic [31:0] read_value;
  logic        bad_access;

  assign bad_access = !mapped || (pwrite && !writable) || read_error;

  always_comb begin
    case (word)
      ID_WORD:     read_value = ID_VALUE;
      CTRL_WORD:   read_value = {24'd0, max_iterations, 3'd0, enable};
      STATUS_WORD: read_value = {30'd0, core_busy_sync, core_ready_sync};
      default:     read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      respond <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      request <= 1'b0;
      enable <= 1'b1;
      max_iterations <= 4'd8;
    end else if (respond) begin
      if (penable) begin
        respond <= 1'b0;
        pslverr <= 1'b0;
        prdata <= '0;
      end
    end else if (psel) begin
      if (bad_access) begin
        respond <= 1'b1;
        pslverr <= 1'b1;
      end else if (handshake) begin
        if (!core_ready_sync) begin
          respond <= 1'b1;
          pslverr <= 1'b1;
          request <= 1'b0;
        end else if (request && acknowledge_sync) begin
          respond <= 1'b1;
          prdata <= pwrite ? '0 : hold;
          request <= 1'b0;
        end else if (!request && !acknowledge_sync) begin
          request <= 1'b1;
        end
      end else begin
        respond <= 1'b1;
        prdata <= pwrite ? '0 : read_value;
        if (pwrite && word == CTRL_WORD) begin
          enable <= pwdata[0];
          max_iterations <= pwdata[7:4];
        end
      end
    end
  end

  assign pready = rst_n && respond;

  // The held request fields change only while no request is outstanding.
  always_ff @(posedge clk) begin
    if (!request) begin
      select <= 3'(word - FIRST_COUNTER_WORD);
      clear <= pwrite;
    end
  end

endmodule
