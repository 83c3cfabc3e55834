// AXI memory fabric model

module slu_tb_axi_memory (
  input  logic         clk,
  input  logic         resetn,
  input  logic         arvalid,
  output logic         arready,
  input  logic [5:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  output logic         rvalid,
  input  logic         rready,
  output logic [5:0]   rid,
  output logic [511:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  import slu_tb_pkg::*;

  class read_entry;
    bit [5:0] id;
    bit [33:0] line;
    longint due;
    descriptor owner;
    int token;
  endclass

  read_entry pending[$];
  read_entry beat;
  bit beat_shown;
  longint last_due;

  initial begin
    arready = 0;
    rvalid = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
    beat = null;
    beat_shown = 0;
    last_due = 0;
  end

  // Pick the next beat: only the oldest read of each ID may answer
  function automatic read_entry choose();
    bit [63:0] seen;
    int candidates[$];
    int pick;
    read_entry entry;
    seen = 0;
    for (int k = 0; k < pending.size(); k++) begin
      if (!seen[pending[k].id] && pending[k].due <= longint'(core_cycle))
        candidates.push_back(k);
      seen[pending[k].id] = 1;
      if (!memory_reorder)
        break;
    end
    if (candidates.size() == 0)
      return null;
    pick = memory_reorder ? candidates[rng.below(candidates.size())] : candidates[0];
    entry = pending[pick];
    pending.delete(pick);
    return entry;
  endfunction

  always @(posedge clk) begin

    // Check ARVALID at every edge of a core reset, because rst_core_n is also ARESETn
    if (resetn === 1'b0 && arvalid !== 1'b0)
      fail($sformatf("m_axi_arvalid is %b at edge %0d of a core reset", arvalid, core_low_run + 1));

    if (core_quiet(resetn)) begin
      if (resetn !== 1'b0 && arvalid !== 1'b0)
        fail("m_axi_arvalid is high just after reset");
      if (rready !== 1'b0)
        fail("m_axi_rready is high in reset");
    end

    // Drop every read with ARESETn
    if (resetn !== 1'b1) begin
      pending.delete();
      beat = null;
      beat_shown = 0;
      rvalid <= 0;
      arready <= 0;
    end else begin
      if (core_settled(resetn) && rready !== 1'b1)
        fail("m_axi_rready is low out of reset");

      // Take the beat on R
      if (beat != null && rvalid && rready === 1'b1) begin
        if (core_live(resetn))
          model.accept_r(beat.owner, beat.token, rresp);
        beat = null;
        beat_shown = 0;
      end

      // Take a request on AR
      if (arvalid === 1'b1 && arready && core_live(resetn)) begin
        read_entry entry;
        longint due;
        entry = new();
        entry.id = arid;
        entry.line = araddr[39:6];
        entry.owner = model.accept_ar(arid, araddr, arlen, arsize, arburst, arcache, arprot, entry.token);
        due = longint'(core_cycle) + longint'(rng.range(memory_latency_min, memory_latency_max));
        if (due < last_due + memory_gap)
          due = last_due + memory_gap;
        last_due = due;
        entry.due = due;
        pending.push_back(entry);
      end

      // Offer the next beat and keep it until taken
      if (beat == null)
        beat = choose();
      if (beat != null && (beat_shown || rng.percent(memory_rvalid_percent))) begin
        beat_shown = 1;
        rvalid <= 1;
        rid <= beat.id;
        rdata <= model.memory.returned_line(beat.line);
        rresp <= model.memory.response(beat.line);
        rlast <= 1;
      end else begin
        rvalid <= 0;
        rid <= 6'(rng.next());
        rresp <= 2'(rng.next());
      end
      arready <= rng.percent(memory_arready_percent);
    end
    memory_pending = pending.size() + (beat != null ? 1 : 0);
  end

endmodule
