// APB4 requester

module slu_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic        pready,
  input  logic [31:0] prdata,
  input  logic        pslverr
);

  import slu_tb_pkg::*;

  typedef enum int {
    IDLE,
    SETUP,
    ACCESS
  } state_t;

  state_t state;
  apb_request active;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 0;
    pwdata = 0;
    pstrb = 0;
    pprot = 0;
    state = IDLE;
    active = null;
  end

  // Run queued transfers back to back. An APB reset abandons the one in progress.
  always @(posedge pclk) begin
    if (apb_quiet(presetn) && pready !== 1'b0)
      fail("apb_pready is high in reset");

    if (presetn !== 1'b1) begin
      if (active != null) begin
        active.aborted = 1;
        active.done = 1;
        active = null;
      end
      psel <= 0;
      penable <= 0;
      state = IDLE;
    end else begin
      if (state == ACCESS) begin
        if (pready === 1'b1) begin
          active.read_data = prdata;
          active.error = pslverr;
          active.completed = $realtime;
          active.done = 1;
          active = null;
          state = IDLE;
        end else begin
          active.waits++;

          // Give up a transfer that the slave never completes, so that the run can go on
          if (active.waits == 40) begin
            if (active.write)
              fail($sformatf("APB write of %h not completed after 40 wait states", active.address));
            else
              fail($sformatf("APB read of %h not completed after 40 wait states", active.address));
            active.aborted = 1;
            active.done = 1;
            active = null;
            psel <= 0;
            penable <= 0;
            state = IDLE;
          end
        end
      end else if (state == SETUP) begin
        penable <= 1;
        state = ACCESS;
      end

      if (state == IDLE && active == null) begin
        if (apb_queue.size() > 0) begin
          active = apb_queue.pop_front();
          active.started = $realtime;
          psel <= 1;
          penable <= 0;
          pwrite <= active.write;
          paddr <= active.address;
          pwdata <= active.data;
          pstrb <= active.write ? active.strobe : 4'b0000;
          pprot <= 3'(rng.next());
          state = SETUP;
        end else begin
          psel <= 0;
          penable <= 0;
          pwdata <= 32'(rng.next());
        end
      end
    end
  end

endmodule
