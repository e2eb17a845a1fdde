// IEEE 1149.1 test access port with IDCODE, BIST control and status.
//
// The controller and registers run on the rising edge of tck and TDO changes
// on the falling edge. BISTCTRL holds the BIST request level, which the clk
// domain synchronizes. BISTSTAT reads the result through a synchronized done,
// and after the request is raised it reports done as 0 until that done has
// been seen low, so a poll never returns the previous run's result.
module ec_tap (
    input  logic        tck,
    input  logic        trst_n,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    output logic        tdo_oe,
    output logic        bist_request,
    input  logic        bist_done,
    input  logic [15:0] bist_pass
);

    typedef enum logic [3:0] {
        EXIT2_DR   = 4'h0,
        EXIT1_DR   = 4'h1,
        SHIFT_DR   = 4'h2,
        PAUSE_DR   = 4'h3,
        SELECT_IR  = 4'h4,
        UPDATE_DR  = 4'h5,
        CAPTURE_DR = 4'h6,
        SELECT_DR  = 4'h7,
        EXIT2_IR   = 4'h8,
        EXIT1_IR   = 4'h9,
        SHIFT_IR   = 4'hA,
        PAUSE_IR   = 4'hB,
        IDLE       = 4'hC,
        UPDATE_IR  = 4'hD,
        CAPTURE_IR = 4'hE,
        RESET      = 4'hF
    } state_t;

    localparam logic [3:0]  IDCODE   = 4'b0001;
    localparam logic [3:0]  BISTCTRL = 4'b0010;
    localparam logic [3:0]  BISTSTAT = 4'b0011;
    localparam logic [31:0] ID_VALUE = 32'h1EC01001;

    state_t      state;
    state_t      state_next;
    logic [3:0]  ir_shift;
    logic [3:0]  ir;
    logic [31:0] dr;
    logic [31:0] dr_shifted;
    logic [31:0] dr_captured;
    logic        dr_step;
    logic        done_sync;
    logic        start_pending;
    logic        done_seen;
    logic        raise;
    logic        dr_clk;

    // state machine
    always_comb begin
        case (state)
            RESET:      state_next = tms ? RESET : IDLE;
            IDLE:       state_next = tms ? SELECT_DR : IDLE;
            SELECT_DR:  state_next = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:   state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:   state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:   state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:   state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:  state_next = tms ? SELECT_DR : IDLE;
            SELECT_IR:  state_next = tms ? RESET : CAPTURE_IR;
            CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:   state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:   state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:   state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:   state_next = tms ? UPDATE_IR : SHIFT_IR;
            UPDATE_IR:  state_next = tms ? SELECT_DR : IDLE;
        endcase
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= RESET;
        end else begin
            state <= state_next;
        end
    end

    // instruction register
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift <= IDCODE;
            ir       <= IDCODE;
        end else begin
            if (state == CAPTURE_IR) begin
                ir_shift <= 4'b0001;
            end else if (state == SHIFT_IR) begin
                ir_shift <= {tdi, ir_shift[3:1]};
            end
            if (state == RESET) begin
                ir <= IDCODE;
            end else if (state == UPDATE_IR) begin
                ir <= ir_shift;
            end
        end
    end

    // BIST request and result
    ec_sync u_done_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (bist_done),
        .q     (done_sync)
    );

    assign raise     = state == UPDATE_DR && ir == BISTCTRL && dr[0] && !bist_request;
    assign done_seen = done_sync && !start_pending;

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            bist_request  <= 1'b0;
            start_pending <= 1'b0;
        end else begin
            if (state == RESET) begin
                bist_request <= 1'b0;
            end else if (state == UPDATE_DR && ir == BISTCTRL) begin
                bist_request <= dr[0];
            end
            start_pending <= raise || (start_pending && done_sync);
        end
    end

    // data registers
    // One shift register serves every instruction. Shorter registers take
    // tdi at their top bit, and the bits above it are never read.
    always_comb begin
        case (ir)
            IDCODE:   dr_captured = ID_VALUE;
            BISTCTRL: dr_captured = {31'd0, bist_request};
            BISTSTAT: dr_captured = {15'd0, done_seen, bist_pass & {16{done_seen}}};
            default:  dr_captured = '0;
        endcase
    end

    always_comb begin
        dr_shifted = {tdi, dr[31:1]};
        if (ir == BISTSTAT) begin
            dr_shifted[16] = tdi;
        end else if (ir != IDCODE) begin
            dr_shifted[0] = tdi;
        end
    end

    // The gate also opens in reset, so a simulator that acts on clock edges
    // alone still clears the register.
    assign dr_step = state == CAPTURE_DR || state == SHIFT_DR || !trst_n;

    // The TAP's registers are not on the scan chains, so the gate needs no
    // test enable, and scan_en stays out of the tck domain.
    ec_clock_gate u_dr_gate (
        .clk         (tck),
        .enable      (dr_step),
        .test_enable (1'b0),
        .gated_clk   (dr_clk)
    );

    always_ff @(posedge dr_clk or negedge trst_n) begin
        if (!trst_n) begin
            dr <= '0;
        end else begin
            dr <= state == CAPTURE_DR ? dr_captured : dr_shifted;
        end
    end

    // TDO on the falling edge
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo    <= 1'b0;
            tdo_oe <= 1'b0;
        end else begin
            tdo    <= state == SHIFT_IR ? ir_shift[0] : dr[0];
            tdo_oe <= state == SHIFT_IR || state == SHIFT_DR;
        end
    end

endmodule
