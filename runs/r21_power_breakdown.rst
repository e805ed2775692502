Power breakdown of release 1.0 (r21)
====================================

``make power-breakdown`` (``power/power_breakdown.tcl`` and
``power/power_breakdown.py``) reads r21's final layout at TT exactly as the
idle power check does and splits standard-cell power by class, threshold
voltage and unit. Its tables are in ``runs/release_power_breakdown.rst``,
generated from r21's layout, SPEF and bench activities. Its totals equal
the idle power check's (workload 8.8612 mW, idle 1.2942 mW, leakage 0.2634
mW in idle) and the script stops if they don't.

Where the power goes
--------------------

.. list-table::
   :header-rows: 1

   * - class (mW)
     - workload
     - idle
   * - ``core_clk`` tree above the gates (44 cells, ungated)
     - 0.574
     - 0.574
   * - clock gates (2,251 ICGs)
     - 0.394
     - 0.021
   * - clock buffers below the gates (446)
     - 2.690
     - 0.006
   * - latency padding (607 cells)
     - 0.527
     - 0.145
   * - register clock pin nets
     - 0.552
     - 0.068
   * - registers (17,763)
     - 1.908
     - 0.210
   * - combinational logic
     - 0.742
     - 0.157
   * - repair and port buffers
     - 0.567
     - 0.026
   * - resizer hold buffers (7,722) and hold chains (1,679)
     - 0.524
     - 0.011

In idle, the ungated part of the ``core_clk`` tree above the first gates is
0.57 mW, 44% of idle power: about forty large buffers (mostly BUFx24)
toggling at 850 MHz for 122 registers and the first-level gates. The
latency padding on the same tree adds 0.145 mW. Leakage is 0.263 mW in idle,
all in L (0.172 mW, 103,640 cells) and SL (0.090 mW, 6,198 cells) cells,
since the flow opens no R cell. In the workload, the tree below the gates
(2.69 mW) and the registers (1.91 mW) are half of the total.

Registers clocked in idle
-------------------------

388 registers take clock edges in the idle window (17,712 ``core_clk``
cycles), in four groups:

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - why it is not gated in idle
   * - below ``u_packet_gate.u_icg``
     - 147
     - The packet unit's enable includes the pending line strobe, so the
       gate opens for one cycle at each of the 8 line strobes to count a
       line credit. By design.
   * - ``core_clk``, no gate
     - 122
     - Slice ``busy`` and ``enc_ready`` flops and the packet unit's frame
       and line start flops (8) stay on the free clock, so that a group or
       a strobe is taken while the gates are closed; the lane FIFO's read
       pointer synchronizers (14) and the core reset synchronizer (2) run
       free. Of the configuration's 98, the 70 ``cfg_*`` shadow registers
       load only on a commit, but their synchronous reset has priority over
       the load enable, and Yosys's ``clockgate`` pass gates no flop of that
       form, so synthesis left them ungated. The status handshake (7) runs
       continuously, ``commit_ack``, ``irq_ack``, ``take_q`` and
       ``update_second`` (4) are written every cycle, 8 are synchronizers,
       and the interrupt unit's 9 are written every cycle or have the same
       reset-over-enable form.
   * - ``lane_clk``, no gate
     - 89
     - The lane cluster flops (72) sit on the free ``lane_clk``, so that
       each forwarded clock passes a single gate; the lane FIFO's
       write-side synchronizers and hold level (15) and the lane reset
       synchronizer (2) run free. The idle bench keeps ``lane_clk`` running.
   * - ``apb_clk``, no gate
     - 30
     - The APB side of the configuration synchronizer (28) and the APB
       reset synchronizer (2). The APB gate covers the register file only.
       Whether each of these needs the free clock was not settled from the
       RTL.

Faults found in the measurement
-------------------------------

- ``report_power`` sums its totals in single precision, so the idle
  power check's figures differ from the sum of the cells by up to 3.6 uW
  (workload internal power). The ratio reads 14.61% from the totals and
  14.59% from the cells.
- The idle power check reused the previous figure if a kind of power was
  missing from the JSON report. It now stops with IDLE POWER FAIL (seen
  failing on a copy that looks for a name that the report lacks), and gives
  r21's figures unchanged.
- OpenSTA prices the clock pins of ungated trees at the SDC rate, not the
  SAIF's. The bench runs every clock at its SDC period, and the breakdown
  script checks every register clock pin against the SAIF's toggles.
- The register files' read data nets are not annotated and their Liberty
  has no supply pins, so about 7 uW of workload switching is counted
  nowhere.
