Surviving mutants
=================

The mutants check of the release runs (signoff_63 and signoff_64) caught 26
of 30 mutants over all modules and 17 of 20 in control logic, against bars of
26 and 14. With the two reset_rx steps for mutants 98 and 103 the control
draw gives 19 of 20 (run function_64). The draw is the same as in signoff_62, where mutant 29 also
survived. This record gives what was done or found for each survivor of the
first draw. Mutant 1 is proved equivalent at the lane's ports by a formal
check (``make mutant_proof``). The arguments for mutants 16, 25 and 28 come
from reading the RTL and the macro model, and none of them was proved by a
tool or shown in a simulation. The control draw left mutants 98, 102 and 103.
The reset_rx run now shows 98 and 103 (run function_64), and mutant
102 is proved equivalent from the lane's first pair clear on.

Mutant 29, caught
-----------------

``rtl/hash_issue.sv:118``, ``first_free`` stuck at 1 in the overflow flag, so
an escalation that finds the request pipeline stalled is dropped without a
link down. Only the reset_tx run stopped the TX clock, and the sign-off bench
does not run reset_tx, since it takes twelve runs at most. The stopped TX
clock now ends the reset_rx run as well (commit f3977f1), and that run fails
on the mutant with "lookups were not accepted again after the disruption".

Mutant 16, the reorder store clocked on the falling edge
--------------------------------------------------------

``rtl/sram_256x64.sv:11``, the clock of ``u_rob.u_store`` inverted. We argue
that no port can show it in the RTL's zero-delay function:

- The store's inputs all come from registers of the same clock, so the
  falling edge half a cycle after rising edge k sees the same values as
  rising edge k + 1 would.
- A read at cycle k is used at the rising edge that ends cycle k + 1. The
  macro model changes ``rd_out`` only on a read, and a read needs ``room``,
  which is low while ``read_pending`` is set, so no second read comes in
  cycle k + 1. A write leaves ``rd_out`` alone.
- A read and a write never share a cycle (``store_read`` needs no completion
  write), so moving both by half a cycle keeps their order.

The mutant therefore only moves the read data earlier within the cycle in
which it is not yet sampled. It changes timing, which the layout's sign-off
checks, but not the function.

Mutant 25, the deskew word gate always enabled
----------------------------------------------

``rtl/deskew.sv:113``, ``!aligned_q`` stuck at 1 in the enable of
``u_word_gate``, so the word register loads every cycle instead of when a new
lane head arrives or the link is not aligned. We argue that it costs power
only: while aligned, the lane heads change only through a read, and every read
is followed by ``head_new_q``, which loads the same heads into the word
register. An extra load in any other cycle writes the value that the register
already holds. We did not check this for every lane event while aligned (a
lane reset, for example, ends the alignment first, and the gate is then open
in the design too).

Mutant 28, the lane writing during its own reset
------------------------------------------------

``rtl/rx_lane.sv:130``, ``rx_reset | clear_request_rx`` stuck at 0, so the
lane keeps writing during its own reset until the acknowledge rises. We argue
that no port can show it:

- A block written at the first lane edge after ``rx_reset`` rises becomes
  readable in the core two core edges after the write pointer moves, through
  the pointer synchronizer. The core sees the reset through its own
  two-flop synchronizer, starting from the earlier edge, and stops reading
  (``running`` falls) at least one lane period, about 1.8 core cycles,
  before that block is readable.
- Reads resume only after the pair clear, which sets both pointers to 0, so
  the added blocks are thrown away. While the clear request stands the write
  pointer is held at 0, and the entry it writes there is written again by
  the first block after the clear, before the core can see the pointer move.
- The buffer cannot fill while the pointer is held, so the overflow flag is
  not touched either.

Mutant 1, overflow counted while writes are stopped
----------------------------------------------------

``rtl/rx_lane.sv:135``, ``!write_stopped`` stuck at 1 in ``drop_block``, so a
full buffer toggles ``overflow_toggle_q`` even while a lane reset or the pair
clear stops the lane's writes. We proved with SymbiYosys that no port of
``rx_lane`` and no pin of its buffer macro can show the mutant in the RTL
(``make mutant_proof``, ``tests/cases/mutant1/run.sh``). The miter holds the
lane and a copy that sed makes from it at run time. Both have the same
inputs, read one shared free word from the macro and start in the same
arbitrary state. The mutant changes only the toggle, its synchronizer and
``overflow_toggle_seen_q``, and the rest of the lane reads these only through
``overflow_event``. The proof therefore merges the mutant's other 35 flops
into the lane's (the script checks that exactly four remain apart) and shows
that the two overflow events agree at every step, which keeps every other
flop, port and pin equal. abc pdr proves this without bound in seconds. A
second proof, on a copy of the overflow path written beside one lane, agrees.

The proof assumes only what the chip gives the lane in functional mode:

- both clocks are free in phase, with one or two core edges in every lane
  cycle (1.475 GHz against 804.9 MHz +-200 ppm)
- each reset leaves a flop on its own clock, lasts at least four of its
  cycles, and both domains start in reset
- hunt, skip, read and status_clear leave core flops with free inputs, and
  the lane data and scan_en are free
- the synchronizers are ideal, as in the RTL

Each check was seen to fail where it should, and the script fails unless it
does. A mutant that holds ``running`` at 1 in ``overflow_event`` fails the
proof and shows on the overflow port within 7 steps. With free clock
frequencies the core can miss a lane reset and take the mutant's toggle as an
overflow. A synchronizer that may take a bit one edge late also shows the
mutant: the pair clear clears ``shown_gray_q`` in the same core cycle as it
drops ``clear_request_q``, so the lane can see the request fall one edge
before the read pointer falls to 0, and a read pointer between 64 and 95
then looks full against the cleared write pointer for that edge. The design
ignores it, since ``clear_ack_q`` still stops the writes, but the mutant
toggles and reports an overflow once the acknowledge has fallen. That
counterexample takes its read pointer from the power-up state, and we did not
produce one in normal use. No RTL simulation can reach it, so mutant 1 stays
a survivor of the mutants check as an equivalent mutant. The two-copy proof
without the merge did not finish in 15 minutes of abc pdr, bounded runs
reached 16 to 22 steps (a full buffer needs at least 128), and scan modes are
not covered.

We note from the same trace that the design has one lane edge of margin here:
the acknowledge holds the writes for exactly the edge on which a late read
pointer could still look full.

Mutant 98, the read pointer's Gray copy held on reads
------------------------------------------------------

``rtl/rx_lane.sv:260``, ``read_block`` stuck at 0 for ``read_gray_q`` in lane
12, so the read pointer's Gray copy moves only on a pair clear or a rewind. In
lockstep the lane never runs empty, so the stale copy only drops ``ready`` for
a cycle now and then, and results stay right. A hunting lane keeps pace with
its writer and never finds its buffer empty unless the lane clock stops, and
the bench stopped only lane 9, while aligned. The silent-lane step of the
reset_rx run now also stops lane 12 for 40 core cycles during the re-hunt
after lane 9's event, and then reads LANE_STATUS of every lane. On a scratch
copy of the RTL with the mutation in lane 12 and the RTL assertions compiled
out, the mutant reads past its write pointer and lane 12 reports ``0000017f``
(high-water mark 127 and an overflow) where the design reports ``00000027``.
With the assertions compiled in, the lane's own ``read_when_available`` fails
on the mutant in every run tried, which suggests that the mutants check builds
the bench without them; we did not confirm that.

Mutant 102, the pointers cleared again while the acknowledge falls
-------------------------------------------------------------------

``rtl/rx_lane.sv:233``, ``clear_request_q`` stuck at 1 in ``pair_clear`` in
lane 10, so the read pointer group is also cleared while the acknowledge
falls after the request. We proved with SymbiYosys
(``tests/cases/mutant102/run.sh``, abc pdr, unbounded, on the environment of
mutant 1) that in every such cycle after the lane's first pair clear the lane
neither reads nor rewinds and already holds the cleared pointer values.
``running`` includes ``!clear_ack_core``, so the extra clear writes what is
there, and the mutant and the lane take the same next state. A cover shows the
tail is reached. The proof fails, as it must, when ``running`` ignores the
acknowledge, and a two-copy miter of a lane whose pointers are never cleared
fails at the buffer pins in 19 steps. Before the first pair clear after
power-up the synchronizers hold arbitrary values, and there two copies can
read different buffer words. We argue that the first pair clear discards this
before the deskew judges any marker, so no port can show it, but we did not
prove that part. Scan modes are not covered.

Mutant 103, the pass closed after its first bucket
---------------------------------------------------

``rtl/pass_seq.sv:397``, bit 0 of ``LAST_TABLE`` inverted in the clear of
``pass_open``, so with two tables the pass is closed after its first bucket. A
tag read for an error result can then load the upper context macro before the
second bucket is compared, and that bucket is matched against another
lookup's key bits 159 to 128. Tag reads happen only while error results from a
link down are retired. In every bench run the results port kept taking
results, so those retired long before the link was up again and no pass was
open. A new step of the reset_rx run holds the results port from before a lane
reset until lookups are flowing again, then releases it. On a scratch copy of
the RTL the mutant returns six wrong results (for example tag 1be9, result
8564eb where 1055a5 was expected), and the design passes. This comes from
reading the RTL and from simulation; no formal check was made.
