First synthesis at TABLES 1, 2 and 3
====================================

We synthesized the integrated RTL of commit dfe8b58 once for each value of
``TABLES``, with the same script and constraints, at the slow corner (SS) with
LVT, RVT and SLVT cells and the 21 SRAM macros as black boxes.

.. code-block:: sh

   make synth TABLES=2
   make synth TABLES=1 SYNTH_DIR=/var/cache/oloron/syn/tables_1
   make synth TABLES=3 SYNTH_DIR=/var/cache/oloron/syn/tables_3

Figures
-------

Cells include the 21 macros. Area is the sum of cell and macro areas (macros
9,860.9 um2 in every run). The slack is the synthesis estimate of the layout
for core_clk, the other clocks met. WNS and TNS are the netlist's own timing
with ideal clocks and wire loads by fan-out, before any repair.

.. list-table::
   :header-rows: 1

   * - TABLES
     - cells
     - registers
     - area (um2)
     - cell area (um2)
     - SLVT share
     - estimated slack (ps)
     - WNS (ps)
     - TNS (ps)
   * - 1
     - 44,540
     - 13,275
     - 16,566.7
     - 6,705.8
     - 2.9%
     - -15
     - -147.8
     - -16,318.9
   * - 2
     - 42,522
     - 12,958
     - 16,339.6
     - 6,478.7
     - 2.5%
     - -23
     - -25.2
     - -3,160.6
   * - 3
     - 43,035
     - 13,332
     - 16,483.9
     - 6,623.0
     - 3.3%
     - -2
     - -79.7
     - -20,581.9

Registers by unit show where the parameter acts:

.. list-table::
   :header-rows: 1

   * - unit
     - TABLES = 1
     - TABLES = 2
     - TABLES = 3
   * - ``u_hash_issue``
     - 191
     - 319
     - 447
   * - ``u_tx_buffer``
     - 548
     - 1,060
     - 1,572
   * - ``u_config``
     - 555
     - 592
     - 629
   * - ``u_profile_table``
     - 292
     - 324
     - 356
   * - ``u_pass_seq``
     - 2,546
     - 1,520
     - 1,184
   * - all other units
     - 9,143
     - 9,143
     - 9,144

What the figures decide
-----------------------

The block is about 42,500 cells at the planned TABLES = 2, a little over half
of the planned 80,000, and no value of the parameter comes near that figure.
The three sizes lie within 5% of each other. A table adds about 128 registers
to the hash pipeline and 512 to the TX buffer entries, while ``pass_seq``
shrinks as TABLES grows, so TABLES = 1 comes out the largest of the three.
By the plan's rule the value nearest 80,000 would be 1, but the gain is 2,000
cells against a context store that is then 73% busy, so we keep TABLES = 2
and correct the planned size in the plan and the specification to the
measured 42,500 cells and 16,340 um2. No logic is added to reach a size.

SLVT stays far below the 25% limit in all three runs.

At TABLES = 2 the estimate misses core_clk by 23 ps. The worst paths are the
32-bit saturating counters in ``u_config`` (counter bit 0 to bit 29, 14
gates) and, in the other runs, the counters of ``u_rob`` and the TX buffer's
ready flag. These are RTL matters and go back to the units' owners before
placement.

Checks on the TABLES = 2 netlist
--------------------------------

- ``signoff run signoff/oloron_atcam.toml --early build/synth/oloron_atcam.v``
  gave SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passed in
  both modes (29,698 timed endpoints, 18 exceptions, all matching paths).
- ``make equiv`` proved the netlist equivalent to the RTL (exit 0, mode
  replace with registers free, scan enable held at 0, all resets applied
  together), in about a minute. The same check on the first placed netlist,
  with 12,316 scan flops stitched into 32 chains, also passed (the checker
  dropped the 6,819 tap cells).
- ``make early`` on that placed DEF gave SIGNOFF PARTIAL with lock,
  placement (taps), sdc, constrained and exceptions passed (54,394 timed
  endpoints).
- The crossing check, run on a DEF written from this netlist with no
  placement, passed every entry but the reset one. Each lane reset's test-mode
  bypass is built as a glitch-free multiplexer whose redundant term keeps the
  raw ``rx_rst_n`` on the lane registers' logic, where case analysis on
  ``test_mode`` cannot cut it. With the bypass written as a kit AND gate in
  ``reset_sync``, a trial build passed all eleven items. That change went
  into the RTL at commit dbe270a, and the whole sign-off run on the routed
  design passed the crossing check (9 of 9 items).

Not run: hold (synthesis does not time it), placement and routing figures.

Counts on the RTL with the response time-out
--------------------------------------------

The three values were synthesized again on the RTL of commit d72f520, which
adds the response time-out, with ``make synth TABLES=n SYNTH_DIR=build/synth_tn``.
Cells include the 21 macros, and area is the sum of cell and macro areas.
WNS and TNS are the netlist's own timing before any repair.

.. list-table::
   :header-rows: 1

   * - TABLES
     - cells
     - registers
     - area (um2)
     - WNS (ps)
     - TNS (ps)
   * - 1
     - 44,591
     - 13,342
     - 16,572.2
     - -70.9
     - -2,881.7
   * - 2
     - 42,531
     - 13,025
     - 16,347.8
     - -58.5
     - -3,274.5
   * - 3
     - 42,516
     - 13,399
     - 16,447.7
     - -78.1
     - -21,845.3

The short bench runs at the other two values (``make bench-tables``) were run
on the same commit, and three of eight failed. At TABLES = 1 the model cases
failed on P2, where the far end did not place a lookup's first bucket one slot
after the last bucket of the lookup before it. At TABLES = 3 the workload and
the passes runs ended every lookup with ``res_error``.

Counts on the RTL with room in the TX path
------------------------------------------

Both misses were found and fixed at their cause, and the three values were
synthesized again on the RTL of commit e904cb6 with the same commands.

- TABLES = 3: admissions filled the three hash stages and the eight-entry TX
  buffer, because a pass of three requests takes two TX beats (3.7 core
  cycles) and a lookup can be admitted every two cycles. The next escalation
  then found the pipeline stalled, which takes the link down by design. New
  lookups now wait while the stages and the TX buffer hold more than six
  passes, from a registered count, so escalations always find room unless
  the TX side has stopped. With that condition held at 1 in a scratch copy,
  the TABLES = 3 workload fails again.
- TABLES = 1: a bench fault. The far end was released before lookup 1's
  request was due there, so an empty slot went out ahead of the padding and
  lookup 1's bucket came one slot late. The case now waits for the far end's
  latency first, as case P3 does.

All eight runs of ``make bench-tables`` pass, and the target is in CI. The
workload gives 2.752 cycles a bucket at TABLES = 1 and 2, and 2.754 at
TABLES = 3.

.. list-table::
   :header-rows: 1

   * - TABLES
     - cells
     - registers
     - area (um2)
     - WNS (ps)
     - TNS (ps)
   * - 1
     - 44,147
     - 13,347
     - 16,584.5
     - -65.0
     - -758.6
   * - 2
     - 42,074
     - 13,030
     - 16,320.8
     - -58.7
     - -15,032.3
   * - 3
     - 42,426
     - 13,404
     - 16,437.9
     - -158.1
     - -42,255.8

The netlists' own WNS and TNS come before any repair, with ideal clocks and
wire loads by fan-out. Only TABLES = 2 is laid out.
