Gate-level failure from some power-up states
=============================================

Every gate-level bench run of run 09 failed from the ``seed2`` and all-ones initial states, while RTL with random initial values passed (runs/09_signoff_full.rst). The cause was in synthesis. The generic ``synth`` pass extracted the write-side sector arbiter state ``u_write_ctrl.u_sector_arbiter.last`` (3 bits, synchronous reset to ``3'b100``) as a state machine and recoded it to one-hot in four flops:

.. code-block:: text

   Found FSM state register kaituna_tce.u_write_ctrl.u_sector_arbiter.last
   found reset state: 3'100 (guessed from mux tree)
   mapping auto encoding to 'one-hot'

The recoded next-state logic matches every transition, the reset transition included, against the active one-hot bit and the binary state decoded back from the bits. With no bit set, or with bits that decode to a code no state owns (``1111`` decodes to ``3'b111``), no transition matches and the next state is ``0000``, with ``mresetn`` asserted or not. The arbiter then never grants a sector, so the engine reads and never writes. From the transition table 9 of the 16 power-up values never recover. A device that powered up in one of them would hang in the same way, so this is a netlist defect and not a simulation artefact.

The flops ``last[3:0]`` in the ``registers`` run show it:

.. list-table::
   :header-rows: 1

   * - Initial state
     - At time 0
     - ``mresetn`` low
     - After reset
     - Result
   * - all ones
     - 1111
     - 0000
     - 0000
     - no completion
   * - ``seed2``
     - 0000
     - 0000
     - 0000
     - no completion
   * - ``seed1``
     - 0110
     - 0001
     - 0001
     - pass

Forcing only these four flops to a legal one-hot value at time 0 made the all-ones and all-zeros runs pass, and forcing them to ``1111`` made a passing ``seed1`` run fail. Setting all 26,559 flops and the macro contents to 0 did not help, because all zeros is itself one of the bad values. The wrong pixels in row 4 of raw tiles noted in run 09 were destination contents that were never overwritten.

Fix
---

``synth`` now runs with ``-nofsm`` (``flow/1_synth.tcl``, commit b079328), so state registers keep their RTL encoding and ``last`` becomes three flops with a synchronous clear or set, which leave reset from any state. The two ``s1_mode`` registers of the decode pipes, which have no reset and are loaded before use, go back to two-bit binary too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Netlist of run 07
     - With ``-nofsm``
   * - Cells
     - 128,545
     - 128,422
   * - Cell area
     - 29,513.9 um2
     - 29,523.9 um2
   * - SLVT share
     - 14.9%
     - 15.0%
   * - Gate-level runs passing
     - 0 of 12
     - 12 of 12

The gate-level figures come from ``signoff run --only gatesim`` on a netlist synthesized with the change, with the configuration pointed at that netlist. The run on the final netlist needs the routed database and is part of the full sign-off run.
