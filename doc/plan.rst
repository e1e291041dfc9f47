=======================
Esraj-EPD specification
=======================

Esraj-EPD corrects the drive-edge delay codes of 16 tester pins before they reach the vernier array. Each pin places at
most one edge every two vector cycles, and the driver and cable history shift where that edge lands. For every edge the
block adds a correction computed by a linear filter over the pin's last pulse widths, its level and a bias. The filter
taps are chosen by the vector's timing set, and an LMS engine adapts them from edge errors that the time measurement
unit (TMU) returns.

The block is built in IHP SG13G2 for vclk = 133.33 MHz (7.5 ns). It has two levels: four hardened partitions
(``epd_quad``, instances ``u_quad0`` to ``u_quad3``) of four lanes and four tap memories each, and the top
(``esraj_epd``) with the pattern and output stages, the capture FIFO, the record control and record memory, the LMS
engine, the AXI4-Lite registers and the clock and reset generation. Ports and registers are listed in
*Esraj-EPD interface*. This document fixes the behaviour exactly, so that the reference model (``model/``) and the
testbench can be written from it.

Units and levels
================

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
   * - partition
     - ``epd_quad``
     - ``epd_lane`` (four), ``epd_tap_port``, ``epd_tap_mem`` (four, RM_IHPSG13_2P_256x32_c2_bm_bist)
   * - top
     - ``esraj_epd``
     - ``epd_crg``, ``epd_pattern_stage``, ``epd_output_stage``, ``epd_capture_fifo``, ``epd_record_ctrl`` with
       ``epd_record_mem`` (RM_IHPSG13_1P_256x64_c2_bm_bist), ``epd_lms``, ``epd_regs``

Partition ``u_quadN`` serves channels 4N to 4N+3, and its lane L is channel 4N+L. SRAMs, clock gates
(``epd_clock_gate``), clock multiplexers (``epd_clock_mux``) and synchronizers (``epd_sync``, ``epd_reset_sync``) sit
behind wrappers. ``HISTORY_DEPTH`` in ``epd_pkg`` sets the number of pulse widths in the filter (4, or 3 after trial
synthesis). With 3, the width w3, its tap t3 and its product are absent, and w3 reads as 0 wherever it is reported.

Lane arithmetic
===============

Inputs and state
----------------

An edge on channel c carries ``code`` (10 bits, the delay within the vector in 1/1024 of the period), ``level`` (the
level the edge drives to) and ``tset`` (7 bits, the timing set). Each lane keeps this state:

* ``gap``: vclk cycles since the lane's previous accepted edge, saturating at 7.
* ``last``: the corrected code of the lane's previous edge.
* ``h1``, ``h2``, ``h3``: the widths w0 of the previous three edges, newest first.

The idle state is gap = 7, last = 0 and h1 = h2 = h3 = 255. A lane enters it at reset, and in every cycle in which its
lane enable is 0 and neither its input nor its pipeline (stages 1 to 8 below) holds an edge.

Correction of one edge
----------------------

For edge n with the state above (taken before the edge updates it):

1. ``x = gap * 1024 + code - last``. Because gap is at least 2, x lies in 1025 to 8191.
2. ``w0 = 255`` if x >= 4096, else ``w0 = x >> 4``.
3. ``w1 = h1``, ``w2 = h2``, ``w3 = h3``.
4. ``acc = t0*w0 + t1*w1 + t2*w2 + t3*w3 + tl*level``, with every tap a 10-bit two's-complement value and level 0 or 1.
5. ``v = floor((acc + 32) / 64) + tb + code``. The division rounds toward minus infinity, so the correction is the
   filter output rounded to the nearest code with ties toward plus infinity.
6. ``corrected = min(1023, max(0, v))``, and ``clamp = 1`` when v < 0 or v > 1023.

The edge then updates the state: h3 = h2, h2 = h1, h1 = w0, last = corrected, and gap restarts from the edge. The
output carries ``corrected`` and the edge's own ``level``.

Tap words
---------

The tap memory of a pin holds 128 timing sets of two 32-bit words at address {tset, word}:

.. list-table::
   :header-rows: 1

   * - word
     - bits 31:30
     - bits 29:20
     - bits 19:10
     - bits 9:0
   * - 0
     - 0
     - t2
     - t1
     - t0
   * - 1
     - 0
     - tb
     - tl
     - t3

Writes from the block always put zeros into bits 31:30. Memory contents are undefined at power-up and survive every
reset, so software loads every timing set in use before it enables a lane.

Pipeline and latency
====================

Cycle k below is counted from the vclk edge that samples the pattern port (the edge enters the top's pattern register
at edge 0). Edges of one pin are at least two cycles apart, so the loop from the previous corrected code through the
width, the t0 product and the clamp is split into two single-cycle stages, and no multicycle path is needed.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 0
     - top pattern register, two-cycle rule and lane enable
   * - 1
     - lane input register, gap, port-A read of word 0
   * - 2
     - port-A read of word 1, word 0 leaves the macro
   * - 3
     - word 0 registered beside the macro, word 1 leaves the macro
   * - 4
     - word 1 registered, constant term ``k = 64*(code + tb) + tl*level + 32``
   * - 5
     - pipeline register
   * - 6
     - products t2*h2 and t3*h3 (the history is final here for this edge)
   * - 7
     - loop stage A: x and w0 from ``last``, product t1*h1, partial sum ``p = t2*h2 + t3*h3 + k``; history shifts
   * - 8
     - loop stage B: t0*w0 + t1*h1 + p, shift by 6, clamp; ``last`` updated
   * - 9
     - lane output register (partition port)
   * - 10
     - top output register, ``edge_*`` driven

An edge sampled on the pattern port at vclk edge m appears on ``edge_*`` right after vclk edge m + 10, on every pin and
whatever the history depth, enables or traffic. The latency of 10 cycles is within the limit of 12. At stage 6 the
widths of the two previous edges are final, because the earlier of them passed stage 7 at least one cycle before.

While ``edge_valid[c]`` is 0, ``edge_code`` and ``edge_level`` of channel c are 0.

Pattern stage and lane enables
==============================

A pattern sample on channel c is accepted when ``pat_valid[c]`` is 1, ``lane_en[c]`` is 1 and the channel accepted no
edge in the previous cycle. A valid sample that breaks the two-cycle rule is dropped and sets the sticky flag
``RULE_FLAGS[c]``. One on a disabled lane is dropped without a flag, also when it breaks the two-cycle rule. Dropped
samples never reach the lane.

An edge already accepted completes normally when its lane enable falls. Once the pipeline is empty the lane returns to
the idle state and its clock gate closes, so the first edge after the lane is enabled again sees the idle state. An
enable that falls and rises again while an edge is still in the pipeline leaves the state as it was.

Lane clock
----------

Every register of a lane runs on vclk through the lane's own clock gate, and the workload's power figure depends on
when that gate is open. The gate passes the rising vclk edge that ends a cycle if, in that cycle, any of these holds:

* the lane enable is 1,
* the lane's input (stage 0) or one of stages 1 to 8 holds an accepted edge,
* the lane has not entered the idle state since its last accepted edge,
* scan_en is 1.

Otherwise the gate must stop the edge. A lane is in the idle state after the vclk reset, and enters it at the edge that
ends a cycle in which its enable is 0 and neither its input nor stages 1 to 8 hold an edge. A disabled lane whose last
edge was sampled at vclk edge s therefore has its clock pass edges s + 1 to s + 10, and its clock stays stopped from
edge s + 11 until its enable rises or, in scan shift, scan_en rises.

Memories and collision rules
============================

Tap memories
------------

Each tap memory serves one pin. Port A belongs to the lane (two reads an edge). Port B belongs to ``epd_tap_port``,
which the top drives for the LMS engine and for register accesses. Both ports run on vclk. The macro has no
same-address protection, so the design keeps three rules:

* A tap set is always written as word 0 and then word 1 in consecutive cycles.
* A port-A read of the address that port B writes in the same cycle returns the write data. With the first rule, no
  edge ever sees word 0 of one version and word 1 of another, whatever the lane's read phase.
* A register write to a tap set wins over an LMS update of that set. It takes the next register slot of port B,
  frame cycles 5 and 0, and cancels the LMS write-back of the capture taken at the end of the frame cycle 5 before its
  word-0 cycle if that capture updates the same set. That capture still counts as taken, and its error is still
  written into its record. A capture taken at the end of the register write's word-0 cycle reads the new set and
  updates it.

``A_DLY`` and ``B_DLY`` are tied high, the BIST inputs are inactive, and the memory enables are low in test mode.
Address and data flops of a memory carry no reset.

A macro port is enabled only in the cycle of an access that the design needs, because every enabled cycle costs power
whether or not its data is used:

* Port A only reads, and only for accepted edges. For an edge sampled at vclk edge s it reads word 0 in the cycle that
  starts at edge s + 1 (stage 1) and word 1 in the cycle that starts at edge s + 2 (stage 2). ``A_MEN`` and ``A_REN``
  are 1 in those cycles and 0 in every other, and ``A_MEN`` is 0 in test mode.
* Port B reads only for the LMS engine and for TAP_CMD reads. Each capture that the LMS engine takes reads its tap set
  in frame cycles 3 and 4, whether or not the update is then applied, and each TAP_CMD read takes frame cycles 5 and 0.
  It writes only for TAP_CMD writes and LMS write-backs. ``B_MEN`` is 1 only on the memory of the pin being accessed
  and only in the cycle of such an access, ``B_REN`` only in a read, and ``B_MEN`` is 0 in test mode.

Port B timing
-------------

The top drives port B from its own request registers through the partition's tap port, and the partition returns read
data from a register beside the macro. A read presented at port B in cycle r is in the top's register at the end of
cycle r + 2, so the LMS engine can read a set, compute and write it back four cycles later.

Record memory
-------------

The record memory is a 256-entry ring of 64-bit records, one per measured edge, written at the edge's tag:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0, 15:8, 23:16, 31:24
     - w0, w1, w2, w3 used for the edge
   * - 32
     - level
   * - 39:33
     - tset
   * - 43:40
     - pin
   * - 53:44
     - corrected code
   * - 54
     - clamp
   * - 62:55
     - error, once it has returned
   * - 63
     - error valid

A history write stores bits 54:0 and clears bits 63:55. The LMS engine writes bits 63:55 alone, through the bit mask.

Frame and slot map
------------------

A frame counter runs from 0 to 5 in every vclk cycle. It is cleared by the vclk reset with synchronized assertion
and holds frame cycle 0 in the first cycle after that reset releases, which is one edge after the rest of the vclk
logic. It orders every access to the record memory and to port B:

.. list-table::
   :header-rows: 1

   * - frame cycle
     - record memory
     - port B of the measured pin's memory
   * - 0
     - LMS reads the record of the capture taken at the end of cycle 5
     - register access, word 1
   * - 1
     - history write or register read
     - LMS writes word 0 of the previous frame's set
   * - 2
     - history write or register read
     - LMS writes word 1 of the previous frame's set
   * - 3
     - LMS writes the error into the record
     - LMS reads word 0
   * - 4
     - history write or register read
     - LMS reads word 1
   * - 5
     - history write or register read
     - register access, word 0

The two LMS slots of the record memory are not adjacent. A history write arrives at most every second cycle and passes
through a one-entry holding register, so it waits at most one cycle. A register read of a record takes a cycle that
neither the LMS engine nor a history write uses, and at full history rate one such cycle comes in every frame. Frame
k + 1 reads its tap set in cycles 3 and 4 only after frame k has written in cycles 1 and 2 of frame k + 1, so
back-to-back updates of one set never lose a write. Register tap accesses always use cycles 5 and 0.

Capture path and LMS engine
===========================

Measurement and tags
--------------------

``CTRL.meas_pin`` selects one measured pin. While ``CTRL.meas_en`` is 1, that pin's lane reports each edge's widths,
level, tset, corrected code and clamp flag from stage 9. The n-th reported edge since measurement started gets tag
n mod 256, and its record is written to the ring at that tag. Measurement starts when meas_en rises and again whenever
meas_pin changes while meas_en is 1; the tag count then restarts at 0. ``MEAS_COUNT`` shows the count. When meas_en
falls at an aclk edge W (the edge that accepts the CTRL write, or the first aclk edge after the aclk reset asserts),
the measured pin's edges sampled at vclk edge W - 8 or earlier are still reported, and later ones are not.

The TMU must know which edge carries tag 0. Software therefore starts measurement, or changes the pin, only while the
measured pin is idle (no pattern sample on that pin from 16 cycles before the write until 16 cycles after its
response) and no capture is outstanding, and the TMU restarts its own count at the same point. A capture whose tag is
more than 256 measured edges old, or one that the TMU returns later than 128 vclk cycles after its edge left
``edge_*``, is outside this specification. The block cannot detect either. Within these limits the TMU may return
captures in any order and a tag more than once, and each capture is taken as it comes.

Capture FIFO
------------

The TMU returns ``cap_valid``, ``cap_tag[7:0]`` and ``cap_error[7:0]`` (signed, in code LSBs, positive for a late
edge) on mclk. The inputs are registered on mclk and written into a 16-entry asynchronous FIFO with Gray-coded
pointers. Captures are accepted only while ``meas_en`` and ``lms_en`` are both 1 and no flush is running. A flush runs
for 16 vclk cycles after meas_en or lms_en rises and after a pin change; while captures are not accepted, the read
side discards whatever the FIFO holds. A capture that arrives while it is accepted and the FIFO is full is dropped and
counted in ``CAP_DROPS``.

A capture that reaches an empty FIFO is taken at a vclk edge that the pointer synchronizers set, so that edge is not
fixed at the ports. The capture register samples ``cap_valid`` at an mclk edge and writes the entry and the write
pointer at the next mclk edge, 8 ns later. The pointer reaches the read side through a two-flop vclk synchronizer. Its
first flop takes the new pointer at the first or the second vclk edge after that write and its second flop one edge
later, and the LMS engine takes the capture at the end of the next frame cycle 5, one to six edges after that.
Counted at the flops, with the first vclk edge after the sampling mclk edge as edge 1, the take falls on edge 4 to 11.
The insertion delays of the two clock trees differ by less than one vclk period, so at the ports we allow one edge
more at each end: a capture that reaches an empty FIFO is taken at one of vclk edges 3 to 12 after the mclk edge that
samples it.

LMS update
----------

At the end of frame cycle 5, if the FIFO holds a capture and lms_en is 1, the LMS engine takes it, and the frame
that follows handles it. The engine samples ``CTRL.lms_en`` and ``ERR_LIMIT`` directly from the register block at that
edge, with no register between, so both are seen at the same take edge. It reads the record at the capture's tag,
reads the pin's tap set for the record's tset, and computes for each tap, with x = (w0, w1, w2, w3, level, 1) from the
record and u the error that the update uses:

* ``delta_i = floor((u * x_i + d_i) / 2**s_i)``, with s_i = ``STEP.width`` for the four width taps and ``STEP.bias``
  for tl and tb, and d_i the low s_i bits of tap i's dither word.
* ``t_i = min(511, max(-512, t_i - delta_i))``.

The update uses u, made from the capture's error e, the dead band B and the limit L that ``ERR_LIMIT`` holds (0 for
no limit), with both tests made on e. B is 1, or 2 in release 1.3.1 when ``ERR_LIMIT.wide_band`` is set:

* u = 0 if ``|e| <= B`` (the dead band), so such an error moves no tap;
* else u = L with the sign of e if L is not 0 and ``|e| > L``, so that a capture far outside the loop's range still
  moves the taps the right way, and on average by no more than an error of L would;
* else u = e.

An error of -128 is beyond every limit that is set, because no 7-bit L reaches 128, and with no limit it is used as it
is. With L = 1 every error outside the dead band is used as +1 or -1. The dead band is tested first, so with B = 2 an
error of +2 or -2 moves no tap at every limit, L = 1 and L = 2 included, while with B = 1 and L = 1 it is used as +1
or -1.

Adding a uniform dither below 2**s before the floor makes the rounding unbiased, so a zero-mean error does not walk a
tap to its rail. The dither register is a 32-bit LFSR, ``d = {d[30:0], d[31] ^ d[21] ^ d[1] ^ d[0]}``, reset to 1 by
the vclk reset with the rest of the LMS engine. It takes eight such steps at each of the six vclk edges that end
cycles 0 to 5 of the frame that handles a capture, 48 for each capture taken, whether the update is skipped or not.
During cycle n of that frame it therefore stands n times eight steps past its value at the take. Each tap uses the
word that the register holds in one cycle:

.. list-table::
   :header-rows: 1

   * - tap
     - word
     - first capture after a vclk reset
   * - t0
     - the register during cycle 3
     - 0x01B6DB68
   * - t1
     - the register during cycle 4
     - 0xB6DB68A3
   * - t2
     - the register during cycle 3, turned by 16 bits (``{d[15:0], d[31:16]}``)
     - 0xDB6801B6
   * - t3
     - the register during cycle 4, turned by 16 bits
     - 0x68A3B6DB
   * - tl and tb
     - the register during cycle 5, turned by 16 bits
     - 0xA3CFDB68

After that frame the register holds 0x68A3CF21. Each width tap thus gets a word of its own and every capture new
words, where release 1.1 gave every tap the same word and stepped it once for each capture (*Step range* gives the
reason). tl and tb share one word, because the engine takes the level tap's delta from the bias tap's, which is exact
for level 0 and 1. The register moves 16 steps from cycle 3 to cycle 5, so the low 16 bits of that shared word are the low 16
bits of t0's word, and for s_w above 16 the words of t0 and t1 share some bits as well. The roundings of the taps of
one update are therefore not fully independent, while every capture gets new words. The step fields copied at the take set both the mask and the shift of every tap of that update, and
the deltas are complete before the write-back starts, so a write-back that finishes through a vclk reset (*Resets*)
writes what the frame computed.

One rule skips an update. The clamp rule skips it when the record's clamp flag is 1 and the error e would push the
edge further into the clamp: corrected code 0 with e > 0, or 1023 with e < 0. The rule tests e, not u, so an error
of +1 on a record clamped at 0, or -1 at 1023, is skipped although it lies in the dead band, as is +2 or -2 with the
wide band, and an error of 0 is never skipped. A skipped update is counted in
``LMS_COUNT.skipped``. Every other update is written back, word 0 and then word 1, and counted in
``LMS_COUNT.applied``, including one whose error lies in the dead band or beyond the limit. A write-back that a
register write cancels still counts as applied, so applied plus skipped is the number of captures taken. In every case
the error e, not the one used, and the error-valid bit are written into the record, and the dither register advances.
The result of an update depends only on the record, the error, the tap set, the dither, the step sizes and the limit,
never on how long the capture took to return. The longest TMU return below matters for stability alone.

The LMS engine copies ERR_LIMIT, the wide band bit with the limit, when it takes a capture, at the end of frame cycle
5, and uses that copy for the capture's update in the frame that handles it. The copy is not read again, so an update
in flight always finishes with the limit and band that ERR_LIMIT held when its capture was taken. Everything below
that is said of the limit's copy holds for the band's. A register write changes ERR_LIMIT at the aclk edge that
accepts it, the edge at which awvalid, wvalid, awready and wready are all high, and bvalid rises after that edge.
Because aclk and vclk rise together, a capture taken at that same edge uses the old limit, and every capture taken at
a later edge the new one. After a joint reset (*Resets*), captures can be taken at vclk edges m + 18 + 6k and aclk
edges fall at m + 3 + 2k, so the two never meet at one edge. They can meet after a vclk reset alone, or a staggered
release, that puts the end of frame cycle 5 on an aclk edge. For a capture that reaches an empty FIFO, the order is
free when the write is accepted at vclk edges 3 to 11 after the mclk edge that samples the capture (*Capture FIFO*). A
write accepted at edge 2 or earlier applies to that capture, and one accepted at edge 12 or later does not. The aclk
reset clears ERR_LIMIT and ``CTRL.lms_en`` at the same edge, so captures stop as the limit clears. A vclk reset keeps
ERR_LIMIT and ends the frame that would use a copy of it (*Resets*).

``LMS_COUNT.skipped`` counts the clamp rule alone. Software sees the limit's effect from the capture's record and the
limit it had set: an update was limited if ``|e|`` is above that limit (an error of -128 always is). For a capture
taken near a write of ERR_LIMIT, the rules above give the limit that applied, except for a capture that reaches an
empty FIFO while the write is accepted at vclk edges 3 to 11, where either limit may have applied.

A limit slows a loop whose errors lie beyond it, since each update then moves the edge by g * L codes on average
(*Step range*), but it never stops it: every capture with ``|e| > 1`` that the clamp rule does not skip moves the bias
tap toward a smaller error with a probability of at least 1/2**s_b, unless that tap is at its rail. A single update
can still move tap i by up to ceil(L * x_i / 2**s_i) LSBs, which for a width tap at width 255 is about 4 codes each.

Step range
----------

An update changes the correction of an edge with the same widths by ``-g * e``, where
``g = (w0^2 + w1^2 + w2^2 + w3^2) / (64 * 2**s_w) + (level/64 + 1) / 2**s_b``. With every width at 255 and level 1,
``g = 4064 / 2**s_w + 1.016 / 2**s_b``.

The loop has a lag of D updates between the correction of an edge and the update from its own error. At most one
update runs every 6 cycles, and the lag is bounded by the lane pipeline (10 cycles), the longest TMU return (128), the
capture synchronizers (4), a full FIFO (16 records, 96 cycles) and the frame itself (8), so D = 246 / 6 = 41. The
linear loop ``e[k+1] = e[k] - g * e[k-D]`` is stable for ``g < 2 * sin(pi / (4*D + 2))``, which is 0.0379 for D = 41.

That bound is necessary but not enough, because taps move in whole LSBs. With every width at 255, one LSB of a width
tap moves the edge by about 4 codes, and the bias tap (one code an LSB) must take up the residue. The allowed settings
are s_w = 18 to 20 with s_b = 6 or 7, all of which meet the linear bound (s_w = 18, s_b = 6 gives g = 0.0314), and
the reset values are s_w = 18 and s_b = 6. s_w = 17 or less, or s_b = 4 or less, oscillated under release 1.1's rule
and was not run again. The fields are 5 bits wide. Other values are accepted by the hardware but leave the specified
range.

The closed-loop sweep in the model tests runs the update at the longest lag, one capture for every edge, with every
allowed setting, levels 0 and 1 and plant offsets of -120 to 120 codes (2,880 cases), for widths all at 255 and for
widths drawn as the workload draws them (gaps of 2 or 3 cycles and codes from 128 to 895, so that every goal code lies
inside 0 to 1023). The TMU adds no noise, 0 or 1 code, or -1, 0 or +1 code at random to every error. The long form
(``EPD_LIMIT_SWEEP=1``, about 25 minutes on 8 processes) runs each case for 10^6 captures after it settles and every L
from 1 to 127 for 20,000 captures after it is written, and a short form of each part runs in CI.

Cause of release 1.1's faults
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With noise release 1.1's loop never comes to rest, so every capture has a chance to step a tap, and three properties
of its rounding turned those chances into swings of the full error range:

* The dither register stepped once for each capture and every tap took its low s bits, so successive dithers are
  shifted copies of one word. A run of zeros or ones in the LFSR makes many successive roundings go the same way.
  With the error at -4 and s_w = 18, windows of 42 captures with four or more steps of t0 came 449 times as often as
  with independent dither. In one traced case tb took four steps and the width taps seven LSBs within 20 captures
  at errors of -1, and the error reached 33 codes one lag later.
* The four width taps shared the word, so at width 255 they stepped together, 16 codes at a time.
* Near the lag bound the loop rings, and a burst of about 16 codes grows into the next. With an independent random
  dither in place of the register the error still reached 51 codes at s_w = 18, s_b = 6, and fresh dither alone,
  without a dead band, reached 28 codes without noise and 71 to 73 with it. The loop needs a state in which a
  code of noise moves no tap.

The reset value of the register made it worse: while it holds few ones, after a vclk reset, the first eight captures
with a negative error step every width tap, and a case with an offset of 1 code reached 127 codes at capture 49.
Tap drift along combinations that constant widths do not excite, and the biased noise (mean +0.5 code), did not
cause the swings at width 255: the new rule below leaves both in place and stays settled.

The limit rule of release 1.1 then froze loops. A settled loop that swings beyond L has every later capture skipped,
and the taps never move again. The table gives the cases frozen by L in release 1.1 (widths 255, limit written once
42 errors in a row were within one code).

.. list-table:: Cases of 2,880 frozen by the limit in release 1.1 (closed-loop sweep)
   :header-rows: 1

   * - L
     - 1
     - 2
     - 4 to 16
     - 32
     - 64
     - 96
     - 120
     - 126
     - 127
   * - no noise
     - 328
     - 177
     - 171
     - 22
     - 20
     - 16
     - 8
     - 4
     - 0
   * - noise of 0 or 1
     - 2,880
     - 2,880
     - 2,880
     - 2,876
     - 2,852
     - 2,753
     - 2,518
     - 2,473
     - 636

Release 1.2's rule
~~~~~~~~~~~~~~~~~~

Release 1.2 gives every tap and every capture new dither words and adds the dead band (*LMS update*). We call the
loop settled when 84 errors in a row, twice the lag plus one, have been within one code. At width 255, with no clamp
and a constant plant, that state lasts, and the bound follows. The first 42 of those errors moved no tap, so the
last 42 all come from edges corrected with the same taps, and each is the same noiseless error t plus noise. With noise
of 0 or 1 code, 42 reports within one code have seen both values except with probability 2**-42, so t is -1 or 0, and
every later report lies within one code again. With noise of -1, 0 or +1, 42 such reports have seen +1 and -1 except
with probability below 10**-7, so t is 0. No later error then leaves the dead band, no tap moves, and every error
after the loop has settled stays within one code. Without noise, 42 errors in a row within one code are already
enough. The argument does not hold for widths that change from edge to edge, for an edge that is clamped, or for a
plant that moves.

.. list-table:: Worst error in codes after settling, 10^6 captures, 2,880 cases (closed-loop sweep)
   :header-rows: 1

   * - rule
     - widths
     - no noise
     - 0 or 1
     - -1, 0 or +1
   * - release 1.1
     - 255
     - 127
     - 128
     - 128
   * - release 1.2
     - 255
     - 1 (every case at rest by 5,120 captures)
     - 1 (at rest by 6,144)
     - 1 (at rest by 7,168)
   * - release 1.1
     - drawn
     - 128
     - 128
     - 128
   * - release 1.2
     - drawn
     - 56 to 63, never at rest
     - 56 to 63
     - 56 to 63

After the first 42 errors in a row within one code, and before the second 42, a noisy loop at width 255 can still
move: the reported values may all lie at the edge of the dead band while updates are in flight. The sweep saw up to
27 codes in that window (s_w = 18, s_b = 7), and up to 39 across the 127 noisy loops of each case in the limit part.

No limit freezes release 1.2's loop. The clamp rule is the only skip, and an error beyond L is used as L with its sign,
so every capture with an error of 2 codes or more that the clamp rule does not skip moves the bias tap toward a
smaller error with a probability of at least 1/2**s_b. In the sweep no case froze at any L from 1 to 127, in either
width mode and with any noise. Every capture beyond L counted in ``LMS_COUNT.applied``, and every width-255 case came
to rest, also with the limit written at the first capture, when offsets up to 120 codes start far beyond L (within
30,000 captures). From an error E the approach takes about (E - L) / (g * L) captures, for example about 3,800 at
L = 1 from 120 codes with s_w = 18 and s_b = 6, and a plant step beyond L is corrected at that rate.

Widths drawn as the workload draws them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With drawn widths release 1.2 does not meet a bound. The widths lie at about 160 plus or minus 38, so the four width
taps and tb are nearly collinear. Along the four directions other than their common one, the loop restores the taps
200 to 450 times more slowly (s_w = 18, s_b = 6). Dithered rounding walks the taps a few LSBs along those directions
(a width-tap LSB moves an edge by 1 to 4 codes), tb follows, and the lag makes it ring with a period of about 4 * 41
captures. The errors never all fall inside the dead band, so the loop never comes to rest, and after settling it
reached 56 to 63 codes in the sweep (rms 2.7 to 3.0 codes with a plant that needs width taps).

Two further rules were tried in the model alone, both on top of release 1.2's:

* Leakage of each width tap toward 0, one LSB with a probability of 2**-12 per update, gave 43 to 60 codes, and
  pulls the width taps that a real plant needs toward 0. It is not used.
* Four fraction bits on each width tap gave 18 to 20 codes (rms 0.8 to 1.2), and doubled the slowest noiseless settle
  at width 255 (8,586 captures against 4,256). It needs 16 more bits for each tap set, which the two 32-bit tap words
  do not have, so it cannot be made as an ECO on the present memories.

A dead band of 2 codes and a lower step range (s_w = 20 to 22, s_b = 7 or 8) were tried as well, with 17 to 48 codes,
and the lower range settles far more slowly. Release 1.2 therefore ships the rule of *LMS update*, and the bound with
drawn widths stays open.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - logic
   * - vclk
     - port ``vclk``
     - 7.5 ns
     - lanes, tap memories, pattern and output stages, LMS, record path, FIFO read side
   * - aclk
     - vclk / 2 in ``epd_crg``
     - 15 ns
     - ``epd_regs`` and the AXI4-Lite ports
   * - mclk
     - port ``mclk``
     - 8 ns
     - capture registers, FIFO write side
   * - sclk
     - port ``sclk``
     - 20 ns
     - every flop in scan shift

vclk and aclk are synchronous, and every path between them is timed as a single-cycle path with no exception. A
request that aclk logic holds for one aclk cycle spans two vclk cycles and is taken once, in the vclk cycle that
follows a rising aclk edge. mclk is asynchronous to both. The modes are ``func`` (test_mode 0, scan_en 0) and
``shift`` (test_mode 1, scan_en 1). In test mode ``epd_clock_mux`` selects sclk for the vclk, aclk and mclk trees.

The divider sits at the root of the vclk tree, ahead of its balancing, and the aclk tree has the same insertion target
as vclk, so that paths between the two need no hold padding. ``aclk_out`` is branched from the balanced aclk tree. Its
arrival at the port lies within 0.3 ns of the mean arrival at the AXI registers at both corners, and the AXI budgets
hold for a master clocked by aclk_out within that offset.

The 150 MHz grade runs the same clocks at its own periods (*Speed grade 150*).

Module-level clock gates: one per lane, with the rule given under *Lane clock*, and one for the LMS datapath, open
while lms_en is 1 or a frame is in flight. Their test enable is scan_en.

Resets
======

Each of ``rst_vclk_n``, ``rst_aclk_n`` and ``rst_mclk_n`` is asserted asynchronously and released through
``epd_reset_sync`` in its own domain, two clock edges after the input rises. Flops that drive a memory's control,
address or data flops, or are read by another running domain, take a second reset whose assertion is synchronized as
well, one flop after the first. This holds for the tap port, the record control, the LMS engine, the request
registers of ``epd_regs``, among them CTRL, STEP and ERR_LIMIT, RULE_FLAGS, and the register block's view of the vclk
reset, which holds its AXI readies low and ends an outstanding tap or record operation, so an assertion near a clock
edge never presents a half-cleared request or limit. Each side of the capture FIFO resets with the other through a
synchronizer on its own clock and takes that synchronizer's second copy, so the FIFO head, ``rd_valid``, the pointers
and the drop count change only at a clock edge of their own side. The second vclk copy asserts at the first vclk edge
after ``rst_vclk_n`` falls and is released one vclk edge after the first copy.

aclk is vclk passed by a clock gate on every second cycle, behind the test multiplexer, so aclk and vclk rise together
and aclk is high for 3.75 ns. The divider flop that enables the gate is held while rst_vclk_n and rst_aclk_n are both
asserted, so aclk runs through a reset of either domain alone. A joint reset is one in which rst_vclk_n and rst_aclk_n
both rise between the same two vclk edges. After it the divider runs for 8 vclk cycles before either domain leaves
reset. With m the first vclk edge after the two inputs rise, the first aclk edge comes at m + 3, the vclk logic leaves
reset after edge m + 11 (first pattern sample accepted at m + 12), and the aclk logic after edge m + 13. The aclk logic
thus sees six aclk edges under reset, and its synchronized clear has taken effect before the vclk logic can act on a
request. When the two inputs rise between different vclk edges (a staggered release), the divider starts with the
earlier one, at m1, the first vclk edge after that input rises. Each domain then leaves reset as after its own reset
alone, but not before it would after a joint reset at m1 (the vclk logic after edge m1 + 11, the aclk logic after
edge m1 + 13). When the vclk logic leaves reset later than m1 + 11, aclk edges can fall on either phase of the frame.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - rst_vclk_n
     - Pattern, lanes, output stage (edge_valid 0), record control, LMS engine and frame counter reset. The FIFO is
       emptied on both sides. ``CTRL.meas_en`` is cleared, so measurement stays off until software enables it again.
       LMS_COUNT, MEAS_COUNT and the dither register are reset. The AXI ports are not ready while the vclk logic's
       second reset is asserted. A tap or record operation that the vclk logic had not finished at the vclk edge at
       which that reset asserts ends with SLVERR, and one that it had finished answers OKAY. A tap write or LMS
       write-back that the reset cuts leaves the whole old or the whole new set, also in a joint reset. The record of a
       measured edge past stage 9, and the error of a capture whose frame the reset cuts, may or may not be written,
       and a set that took a capture's update has that error in the record. Other registers keep their values,
       ERR_LIMIT among them, so the first capture taken after measurement is enabled again uses the kept limit.
   * - rst_aclk_n
     - Every register returns to its reset value, so every lane enable is 0 and new edges are dropped. Edges in flight
       complete. The AXI ports are not ready while the aclk logic is in reset. A tap operation that the vclk logic has
       already taken completes in the memory. ERR_LIMIT and ``CTRL.lms_en`` take the synchronized reset and clear
       at the same aclk edge, and the LMS engine samples both directly at the take edge, so captures stop as the
       limit clears and no capture uses a cleared or half-cleared limit.
   * - rst_mclk_n
     - The capture registers and the FIFO are emptied on both sides, and CAP_DROPS is cleared. Other logic runs on.

A reset of either FIFO side empties the whole FIFO, and CAP_DROPS is cleared by the mclk or the vclk reset. No port
accepts a transfer while the logic behind it is in reset. After rst_vclk_n rises between vclk edges m - 1 and m, the
first pattern sample accepted is the one at edge m + 2. Once the aclk logic has left reset and the vclk logic's second
reset has been released (one vclk edge after the first copy, so after edge m + 2 following rst_vclk_n alone), the AXI
slave is idle, and an access presented in that first aclk cycle is answered as any other, with its ready pulse in the
next aclk cycle (*Esraj-EPD interface*, AXI4-Lite behaviour). After rst_mclk_n rises between mclk edges m - 1 and m, the
first capture accepted is the one at edge m + 2.

Memory contents survive every reset.

Test mode
=========

With test_mode at 1 the three clock trees carry sclk, the memory enables are low and every flop is on a scan chain.
The reset synchronizers then pass their reset inputs straight through, so a reset input acts at once and the tester
holds all three inactive while the chains shift. There are eight chains at the top (``scan_in[7:0]`` to
``scan_out[7:0]``), which include two chains of each partition. Scan is inserted after synthesis. In the RTL the scan
outputs are tied low. Memory contents are undefined after test mode, so software loads the timing sets in use again
after a scan test.

Floorplan
=========

The outline is a 1.6:1 rectangle with its long side south, against the vernier array. The four partitions stand in
one row, west to east in channel order, with plain channels of at most 25 um between them. A south band under them
holds the pattern and output stages, each channel's registers directly above its pins. A north band holds the record
memory, the LMS engine, the registers and the AXI pins. The capture pins, vclk and mclk enter at the middle of the
south edge between channels 7 and 8, where ``epd_crg`` and the FIFO write side sit. sclk and the scan ports use the
west and east edges, and the resets and aclk_out the north edge.

Inside a partition the four tap memories (702.83 x 136.97 um) stand rotated in the north part as two face-to-face
pairs, with their pins facing an 80 um channel. The lanes fill the south part in lane order under those channels. Lane
inputs and outputs and the clock sit on the south edge in lane order, and the tap port, history, lane enables and
measurement select on the north edge.

Utilization is (standard cells + macros) / core at the first placement, with every flop counted at the size of its
scan twin. The outline of each level is computed from its synthesis by the floorplan script:

* Partition: 233,611 um2 of cells and 385,067 um2 of tap memories need 1,189,765 um2 of core at 52%. The core width
  is set by the four memories on end with their two 80 um channels, 720.00 um, so the core is 1,655.64 um high (whole
  rows), 1,192,061 um2 at 51.9%. With its margins the die is 730.56 x 1,670.76 um, 1,220,588 um2.
* Top: the four partitions and three 24 um channels make a row 2,994.24 um wide. A south band of 120.96 um and a north
  band of 201.30 um (the record memory and the register logic) make the core 1,992.06 um high, and the 1.6:1 outline
  then sets the width. The die is 3,247.68 x 2,037.42 um (1.594:1), 6,616,871 um2.

The plan had estimated 255,000 um2 of cells a partition and about 740 x 1,660 um.

Partitions route signals on Metal1 to Metal5, with TopMetal1 straps in their grid and a macro grid of Metal5 stripes
over the memories' Metal4 supply pins. The top routes signals to Metal5, with TopMetal1 and TopMetal2 carrying power,
and joins the partitions' TopMetal1 pins from TopMetal2.

Budgets
=======

* Static IR drop of 3% a rail is split between the levels, since their drops add: 2.0% at the top and 1.0% inside a
  partition. The top is fed at the ends of its TopMetal2 straps on the east and west edges.
* Clock skew is at most 0.6 ns per domain (vclk, aclk, mclk, and sclk in shift mode), over every sink, flops and memory
  clock pins alike, flat through the partitions. It is split as 0.4 ns among a partition's own sinks, 0.4 ns among the
  top's, and at most 0.1 ns between a partition's mean arrival and the top's. vclk insertion delay is at most 5.1 ns,
  and the top's tree allows for the partitions' own insertion from their timing views.
* Skew is the spread of the rising-edge arrivals at every sink of a domain, and insertion delay the latest arrival
  from the clock port, both flat through the partitions. Clock gates are not sinks. The aclk mean arrival lies within
  0.3 ns of the vclk mean (R9), and aclk_out within 0.3 ns of the mean aclk arrival, since every aclk register
  serves the AXI port.
* Hold buffers stay under 10% of standard-cell area at each level. Memory clock pins are clocked at the flops' target
  and their inputs padded, because an early memory clock would spend the whole skew limit (B_DIN hold is 0.98 ns at the
  slow corner).
* Setup uncertainty is 3% of each period (vclk 0.225, aclk 0.45, mclk 0.24, sclk 0.6 ns) and hold uncertainty 50 ps.
  Timing carries 5% OCV derates, scan flops and clock gates.
* Partition ports have minimum and maximum delay budgets, derived in *Port budgets*, so that each partition pads its
  own side of a boundary path for hold.
* The 150 MHz grade keeps every target above at its own periods (*Speed grade 150*).

RTL freeze
==========

The RTL is frozen at commit 4cde0a0, on which the partition was signed off (run Q5). The outlines above are those of
the frozen RTL. A later RTL change needs a reason from a sign-off report, a review finding or a failing test, and is
recorded in the runs.

Release 1.1
===========

Release 1.1 adds the register ERR_LIMIT and a limit rule, so that software can keep a capture with an error far
outside the loop's settling range (such as one from a misplaced strobe) from moving every tap of a set by its full
step. In release 1.1 the limit rule skips a capture whose error is beyond the limit, and counts it in
``LMS_COUNT.skipped``. Release 1.2 replaces that rule (*Release 1.2*). Every rule of release 1.0 stands. With ERR_LIMIT at 0, its reset value, the block behaves exactly as
release 1.0 with one exception: address 0x003C now decodes, so an access there answers OKAY and a read returns
ERR_LIMIT, where release 1.0 answered SLVERR. The ID register keeps its release 1.0 value (*Esraj-EPD interface*,
Registers).

``rtl/`` holds release 1.0 as frozen above. The change lies in the top's register block and LMS engine (``epd_regs``,
``epd_lms`` and their connection in ``esraj_epd``), so it is kept as a patch to those files and built as an ECO on the
routed top of release 1.0. The partitions, their layouts and both outlines stay those of release 1.0. The new
registers, ERR_LIMIT in ``epd_regs`` and its copy in ``epd_lms``, are scan flops on the top's chains.

Release 1.2
===========

Release 1.2 changes the update that the LMS engine makes from a capture, as *LMS update* states it, so that a loop
stays settled under TMU noise and no limit can freeze it (*Step range* gives the cause and the figures):

* the dither register takes eight LFSR steps at every vclk edge of a frame that handles a capture, and each tap adds
  bits of its own, where release 1.1 stepped the register once for each capture and every tap added the same bits;
* an error of -1, 0 or +1 moves no tap;
* an error beyond a limit that is set is used as the limit with its sign, where release 1.1 skipped the capture, and
  the clamp rule alone skips a capture and counts in ``LMS_COUNT.skipped``.

Registers, their addresses and reset values, ID among them, the sampling of ERR_LIMIT at the take edge, latency,
edge throughput and the rate of one record every 6 cycles are those of release 1.1. With ERR_LIMIT at 0 the block
differs from release 1.1 only in the taps that an update writes, and LMS_COUNT counts as before. From release 1.0 it
also differs in the decoding of 0x003C (*Release 1.1*).

The change lies in ``epd_lms`` alone. It is kept as a second patch, applied after release 1.1's, and built as an ECO
on the routed top of release 1.1. The partitions, their layouts and both outlines stay those of release 1.0, and the
cells of release 1.1 stay where they are.

Speed grade 150
===============

The tester family needs a grade for a minimum vector period of 6.667 ns, with vclk at 150 MHz. The grade has exactly
release 1.2's function, with the same outputs in the same cycles and a latency of 10 on every pin. It keeps the outline,
the pins and the pin order, so that it replaces the 133.33 MHz block in the pin ASIC as it stands. Both levels are laid
out anew and signed off as ``epd_quad_150`` and ``esraj_epd_150``. Releases 1.0, 1.1 and 1.2 stay as released.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
   * - vclk
     - 6.6665 ns (limit 6.667 ns)
     - 0.200 ns
   * - aclk (vclk / 2, high for 3.333 ns)
     - 13.333 ns
     - 0.400 ns
   * - mclk
     - 8.0 ns
     - 0.240 ns
   * - sclk
     - 20.0 ns
     - 0.600 ns

vclk is constrained at 6.6665 ns, 0.5 ps inside the 6.667 ns limit, because aclk is generated at exactly twice the
vclk period and must stay within the 13.333 ns that the limits give it. Hold uncertainty is 50 ps on every clock. The
ports keep the 133.33 MHz grade's shares of the cycle:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - min (ns)
     - max (ns)
   * - ``pat_*``
     - vclk
     - 0.3
     - 3.02
   * - ``edge_*``
     - vclk
     - -0.2
     - 2.31
   * - ``cap_*``
     - mclk
     - 0.0
     - 3.6
   * - AXI4-Lite inputs and outputs
     - aclk
     - 0.0
     - 6.667
   * - every data and scan port, shift mode
     - sclk
     - 0.0
     - 10.0

The partition port budgets for the grade are derived in *Port budgets*, Speed grade 150. They are the release values
scaled to the same share of the cycle, with the minimums unchanged because hold does not ease with the period, except
the lane inputs, which get 2.9 ns so that the top can carry the lane enables from the north band.

Every other target is that of release 1.0, none relaxed. Setup and hold are met at the slow and fast corners in both
modes, at both levels and flat. Clock skew is at most 0.6 ns per domain flat, vclk insertion at most 5.1 ns, and hold
buffers under 10% of standard-cell area at each level. The IR shares are 1.0% and 2.0%. Latency is 10 on every pin,
with 8,000 edges per 1,000 cycles and one capture record every 6 cycles. Partitions are placed at 52% and the plain
channels are at most 25 um. Cell ceilings, routing layers and outline goals are those of the 133.33 MHz levels.

The grade's abstract is that of release 1.2, which is release 1.0's: the same outline, pin names, layers, shapes and
coordinates. The floorplan script therefore computes the outlines from release 1.0's synthesis, as for the release (die 730.56 x
1,670.76 um for the partition and 3,247.68 x 2,037.42 um for the top), and not from the grade's. At 52% the partition
core holds 234,805 um2 of cells at scan-twin size, only 1,194 um2 (0.5%) above release 1.0's synthesis, and that is
the grade's cell area ceiling for the partition. A synthesis above it cannot move the outline, so its utilization at
first placement is recorded as a miss with its figure.

The outputs are those of release 1.2 in the same cycles for the same stimulus on vclk and aclk. The capture ports stay
on mclk at 8 ns, and the vclk edge that takes a capture depends on the phase between the two clocks, which the grade
changes. A capture is therefore held to the window of *Capture FIFO* (vclk edges 3 to 12 after the mclk edge that
samples it), not to a cycle. Counted as there, the pointer's first synchronizer flop still takes the pointer at vclk
edge 2 to 4 at 6.667 ns, so the window holds as stated. The grade's bench is release 1.2's patched bench, run with
vclk at 6.667 ns and mclk at 8.0 ns.

Rules that count vclk cycles keep their counts and shrink in time. The TMU must return a capture within 128 vclk
cycles of its edge, 853 ns at the grade against 960 ns, and the idle windows around a measurement start or a pin change
are 16 cycles, 107 ns. A TMU that met the limit at 7.5 ns can miss it at 6.667 ns, and *Step range* rests on it.

Constraints and flow
--------------------

The grade changes figures, not constraint bodies. ``constraints/grade_133.sdc`` and ``constraints/grade_150.sdc`` set
the periods (``vclk_period``, ``mclk_period``, ``sclk_period``) and the port budgets as {min max} pairs:
``pattern_in``, ``edges_out`` and ``capture_in`` at the top, and ``lane_in``, ``control_in``, ``tap_in``,
``reset_in``, ``lane_out`` and ``read_out`` on the partition. The hold uncertainty of 50 ps is set once, in
``constraints/environment.sdc``, for both grades. Each level's constraints derive the rest:

* setup uncertainty is 3% of each period,
* aclk is generated at twice the vclk period,
* the AXI4-Lite budgets are half the aclk period and the scan port budgets half the sclk period,
* the reset and mclk crossing maximum delays are one vclk period.

The mode files of each level (``constraints/epd_quad/`` and ``constraints/esraj_epd/``) read ``grade_133.sdc``. Those
of the grade (``constraints/epd_quad_150/`` and ``constraints/esraj_epd_150/``) read ``grade_150.sdc`` and the same
bodies, so the two grades' constraints differ only in those values.

``make GRADE=150 <target>`` builds the grade in ``build/grade-150``. Its RTL is a copy of ``rtl/`` with release 1.1's
and release 1.2's patches applied, and it takes the grade's constraints. Flow settings that the grade changes sit in
``ifeq ($(GRADE),150)`` blocks of ``flow/epd_quad/config.mk`` and ``flow/esraj_epd/config.mk``, so the released
builds do not change. Sign-off reads ``signoff/epd_quad_150.toml`` and ``signoff/esraj_epd_150.toml``, which include
the locked ``signoff/*_150.limits.toml``.

Timing at 6.667 ns
------------------

Every path loses 0.833 ns of cycle and gains 0.025 ns of uncertainty. Retimed at 6.667 ns, release 1.2's layouts fail
on the tap and record memory reads, in the LMS engine and on the north-edge boundary paths, and the lane loop's
stage B meets the period with 1 ps (*Port budgets*, Speed grade 150). The grade's own layouts close them without an
RTL change. Its flow keeps the rows north of the record memory empty, narrows the memory grid's halo there, moves the
record memory's clock pin up the tree to its read registers' arrival on the routed top, and writes the partition's
views without setup uncertainty, which the timing model would fold into the minimum period. The runs that found these
and the grade's figures are in the run records.

Release 1.3
===========

Release 1.3 is release 1.2's function, unchanged cycle for cycle, synthesized and laid out anew at 133.33 MHz at both
levels (``epd_quad_13`` and ``esraj_epd_13``), with spare cells at both levels so that a later functional change can be
made in metal alone. The partition's RTL is release 1.0's, the top's is release 1.2's, and both levels keep release
1.0's outline, pins and pin order. Every other target is that of the released levels. Release 1.3 is built with ``make
RELEASE=1.3`` into a build folder of its own, and its signals route on Metal2 to Metal5.

Spare cells
-----------

A spare cluster is a compact block of small gates, scan flops and tie cells, placed and locked before the clock tree,
with every input tied and every gate output open. A metal-only change frees spare inputs from their ties and wires them
into the logic around the cluster.

**What a change can do.** At the top, a change of about 40 gates and 4 registers within one unit (LMS engine, register
block, capture path, record path, pattern stage or output stage) must find its cells within reach. A top cluster holds
10 gates and one flop, so every unit has at least four clusters of its own clock domain within reach of its registers,
and every register has at least one. The partition has less room. Its outline holds 234,805 um2 of cells at 52%, only
1,194 um2 above release 1.0's synthesis, and the spares count in that. Release 1.3's partition synthesis is release
1.0's, cell for cell, so the headroom is exact. Four clusters of 16 gates and one flop (263 um2 each, 1,052 um2 in all)
fit, one for each lane pair in the south part and one for each memory channel in the north, which starts the partition
at 51.99%. The lanes are one RTL module, so a lane fix goes into all four lanes of the partition at once. Each lane can
then take 8 gates from its pair's cluster, and two of the four lanes a register, while the other two take theirs from
the memory channels' clusters, about 340 um further. A fix in one lane alone can take its pair's whole cluster, 16 gates
and one register. A flop more in each lane-pair cluster would leave 15 um2 of the headroom.

**Reach.** A detour to a cluster costs wire both ways and the spare's own delay. At the slow corner a signal wire has
0.198 fF/um, and a NAND2 of size 1 gives 0.175 ns into 23 fF and about 4.3 ns/pF beyond, so a gate whose input and
output each run 100 um costs about 0.3 ns, and each further gate inside the cluster about 0.1 ns. The released top
closes with a few tenths of a nanosecond, so no reach fits its worst paths, and the reach is set by area. At the top the
bands hold 183,000 um2 of cells in about 940,000 um2 of rows. Clusters of 20 gates and two flops at a reach of 150 um (a
one-gate detour of about 0.45 ns) took 143 clusters and 51,000 um2 at a trial placement, a fifth of the top's cell area.
Clusters of 10 gates and one flop at 200 um (about 0.6 ns) take 48 clusters and 8,800 um2, 4% of it. In the partition
the four clusters that the area allows leave a reach of 650 um (lanes 0 and 1 alone span 400 x 920 um), a detour of
about 2 ns, so the partition's spares serve paths with that much slack. The table of each unit's worst slack and of the
change that it can still take is written from the routed levels into the run record.

**Mix.** The gates come in size 1, which the logic mostly uses (in the partition 1,354 inverters of size 1 against 209
of size 2), and the flops are ``sg13g2_sdfrbpq_1``, the registers' own scan flop.

.. list-table::
   :header-rows: 1

   * - cell
     - top cluster
     - partition cluster
   * - ``sg13g2_inv_1``, ``sg13g2_nand2_1``
     - 2 each
     - 2 each
   * - ``sg13g2_buf_1``, ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``,
       ``sg13g2_xnor2_1``
     - 1 each
     - 2 each
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 1
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 3 and 1
     - 5 and 1

The tie cells drive at most 8 inputs each, the library's fanout limit. Every gate input and flop D input is tied low,
and each flop's RESET_B high, so that the reset is held inactive. A change that needs a constant takes it from the
cluster's own ties.

**Clocks.** Each spare flop hangs on the free branch of its cluster's domain, ahead of any clock gate: at the top on the
output of the vclk, aclk or mclk test multiplexer in ``epd_crg``, in the partition on the vclk port. The tree builder
then puts it on a leaf of that tree. A change that needs a lane's or the LMS engine's gated clock uses the cluster's
MUX2 as a hold multiplexer on the gate's enable. Each top domain has at least four spare flops, and the partition four
on vclk.

**Layers.** A metal-only change may touch Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5, and keeps
everything below Via1, including Metal1, and the power grid on TopVia1 to TopMetal2. Every pin is on Metal1, so release
1.3 routes its signals from Metal2 up. Each spare input is then reached by a Via1 onto its pin, and removing that via
and its Metal2 stub frees it, where a tie strap on Metal1 could not be cut. The spare check holds every spare net free
of Metal1 wire.

**Scan and test.** The spare flops are on the scan chains. The spare hook runs after global placement and ahead of the
stitch, gives each spare flop a Q net, and the stitch orders spare and functional flops alike, so each partition chain
gains two flops and the top's eight chains share the top's spare flops, with lockup latches only where a chain changes
clock as before. The scan-shift simulation runs through every chain, spare flops included. Equivalence sees no spare:
their gates have no load and their flops feed only the chain, which is off in the proof. The spare gates' own faults
cannot be seen at any output and are left out of coverage, while the flops are tested by the shift. Power and IR drop
count the spares' leakage and the spare flops' clock pins.

**Where.** The clusters go where each unit's registers sit, found by query after global placement. In the partition each
cluster is placed at the Manhattan minimax centre of its units' registers. At the top a greedy cover of each domain's
registers by discs of 90% of the reach places the clusters, and more are added until each unit above has four of its
domain within reach. Reach is the Manhattan distance from a register's place to the cluster's centre. Each cluster is
legalized as one block on the nearest free rows and locked. Its gates, ties and tie nets carry dont_touch, so that
repairs neither resize nor remove them, while the flops stay free for the tree builder. At the top the south band's rows
that hold pattern and output registers get none, since hold buffers land there (record *H2: hold by exposure in M11*).
The spare check (``make check-spares-*``) holds every cluster's mix, reach, ties, clocks and place from the first
placement to the routed layout.

Release 1.3.1
=============

Release 1.3.1 lets software widen the dead band of the LMS update from one code to two, and reads ID as 0x45504402
so that software can tell it from every earlier release. It is made as a metal-only change on release 1.3's routed
top: every cell, the partition and every layer below Via1 stay as release 1.3 has them, and the new logic is built
from the top's spare cells.

Function
--------

* ``ERR_LIMIT.wide_band`` (bit 8) is written with write strobe 1, reads back, is cleared by the aclk reset with
  ERR_LIMIT's other bits and is kept through a vclk or an mclk reset alone. Bit 7 and bits 31:9 read 0.
* With wide_band set, an error of -2 to +2 moves no tap (*LMS update*). With it clear, every update is release
  1.3's, bit for bit.
* The LMS engine copies wide_band with the limit at the take, so an update in flight finishes with the band that
  ERR_LIMIT held when its capture was taken, and a write accepted at the take edge applies from the next capture on.
* The order of the tests, the clamp rule and the counts are those of *LMS update*. An update whose error lies in the
  band counts as applied, unless the clamp rule skips it.
* ID reads 0x45504402. Every other register, address, reset value and timing is release 1.3's.

The table gives the outcome at the edges of the band, for a record that is not clamped unless it says so.

.. list-table::
   :header-rows: 1

   * - case
     - wide_band 0
     - wide_band 1
   * - e = +2 or -2, L = 0
     - u = e
     - u = 0, applied
   * - e = +2 or -2, L = 1
     - u = +1 or -1
     - u = 0, applied
   * - e = +2 or -2, L = 2
     - u = e
     - u = 0, applied
   * - e = +3 or -3, L = 1, 2 or 3
     - u = L or -L, or e for L = 3
     - the same
   * - e = +2 on a record clamped at 0 (or -2 at 1023)
     - skipped
     - skipped
   * - write of bit 8 accepted at the take edge
     - the capture taken at that edge uses the old band, the next one the new band
     - the same

Loop figures with the wide band
-------------------------------

The model's closed-loop sweep (*Step range*) runs the wide band as its own rule. A band-2 loop at rest at +2 never has
84 errors in a row within one code, so the sweep now calls a loop settled after 84 errors in a row within the band
(one code for release 1.2's rule, two for the wide band), and its bound is the worst error after that. A model test
holds a band-2 loop at rest at +2 settled with a worst error of 2. The table gives the worst error after settling,
the rms and the median number of captures to settle, over the three noises (none; 0 or 1; -1, 0 or +1), for 2,880
cases and 10^6 captures after settling (``loop_sweep.py hold --rules 1.2,1.3.1-wide --after 1000000``, with
``--step-width 20-22 --step-bias 7-8`` for the lower range).

.. list-table::
   :header-rows: 1

   * - band
     - s_w, s_b
     - widths 255, worst
     - drawn, worst
     - drawn, rms
     - drawn, median captures to settle
   * - 1
     - 18 to 20, 6 or 7
     - 1
     - 60 to 63
     - 2.5 to 2.9
     - 65,206 to 307,058
   * - 2
     - 18 to 20, 6 or 7
     - 2
     - 53 to 63
     - 1.2 to 2.3
     - 7,949 to 29,211
   * - 1
     - 20 to 22, 7 or 8
     - 1
     - 49 to 52
     - 2.1 to 2.5
     - 2,651 to 125,937
   * - 2
     - 20 to 22, 7 or 8
     - 2
     - 41 to 51
     - 1.3 to 2.0
     - 770 to 1,448

With -1, 0 or +1 of noise and band 1, only the cases whose taps became exact ever settle (1,602 and 1,231 of 2,880),
so those rows' bound of 1 code is left out above. With widths at 255 every case comes to rest in every row, within 2
codes with the wide band and sooner than with band 1.

At release 1.2's step range the wide band does not bound drawn-width patterns: the worst error stays at 53 to 63
codes, though the rms falls to about half and the loop settles about ten times sooner. Within the allowed range,
s_w = 20 and s_b = 7 with the wide band gives 36 to 48 codes. With the lower range, s_w = 22 and s_b = 7 (STEP
0x0716) gives 30 to 41 codes (rms 1.0 to 1.6, median 423 to 536 captures), but that range lies outside the allowed
settings of *Step range*, which have not been extended. For drawn-width patterns software should therefore set
wide_band with s_w = 20 and s_b = 7 (STEP 0x0714), and leave it clear for patterns of constant widths, where band 1
settles to one code. The bound with drawn widths stays open.

Plan of the change
------------------

The RTL patch (``eco/rtl-1.3.1.patch``, on release 1.2's patched RTL) adds two registers and changes the next state
of four:

.. list-table::
   :header-rows: 1

   * - register
     - change
   * - ``u_regs/wide_band`` (new, aclk)
     - written from write data bit 8 when ERR_LIMIT is written with strobe 1, cleared by the aclk reset
       (``aclk_srst_n``, as ERR_LIMIT's other bits)
   * - ``u_lms/wide_band_q`` (new, vclk)
     - the engine's copy, loaded at the take (``take_now``) on the free vclk branch. Like the limit's copy it has no
       reset: it is written at every take and read only in the frame that handles that take, which a vclk reset ends
   * - ``u_regs/s_axi_rdata[0]`` and ``[1]``
     - the ID's bits 1:0 read 10 in place of 01
   * - ``u_regs/s_axi_rdata[8]``
     - ERR_LIMIT reads wide_band in bit 8
   * - ``u_lms/error_used_q`` (8 bits)
     - the dead band's compare reads ``|e| <= 2`` while wide_band_q is set

The change joins release 1.3's netlist at nets that synthesis already made. Each was found by its function over the
inputs that drive it (every address and strobe combination for the register block, every error for the LMS engine),
and the proof of the patched netlist covers the choice. Z2 of the review asked for an address decode of its own
for each new read and write; these nets are those decodes, and no gate of the change sits in the read data cones of
the other registers.

.. list-table::
   :header-rows: 1

   * - net of release 1.3
     - function
     - use
   * - ``_00828_``
     - read index 0 (ID)
     - taken off read data bit 0's term, and added to bit 1's
   * - ``_00792_``
     - read index 0xF (ERR_LIMIT)
     - read-back of bit 8
   * - ``_00666_``, ``_00724_``, ``_01279_``
     - not write_fire, not write index 0xF, write_fire and strobe 1
     - write enable of bit 8 (ERR_LIMIT's own enable includes strobe 0, so it does not serve)
   * - ``net1693``
     - write data bit 8 after its port and hold buffers
     - data of bit 8
   * - ``net3055``
     - aclk_srst_n as ERR_LIMIT's bits 0 and 5 take it
     - reset of bit 8
   * - ``_00854_``, ``_00938_``
     - inverted read value of bits 1 and 8, at the read data flops' input gates
     - cut and extended
   * - ``net3440``
     - take_now, at its last inverter south of the memory
     - select of the copy's hold multiplexer
   * - ``_06822_``, ``_01112_``
     - inverted magnitude bit 1 of e, inverted e bit 0
     - the dead band's compare: its AND of the magnitude bits takes ``~m[1] | (wide_band_q & ~e[0])`` in place of
       ``~m[1]``, so it reads ``m <= 1 or (wide_band_q and m = 2)``

The edits (``flow/esraj_epd/eco131.edits``) take 15 gates and 2 flops from 7 of the top's 48 clusters:

.. list-table::
   :header-rows: 1

   * - cluster
     - cells
     - for
     - distance to the joins
   * - aclk_00
     - nor2, nand2, mux2, sdfrbpq
     - wide_band with its write enable and hold multiplexer
     - 67 to 87 um
   * - aclk_03
     - inv, nor2, buf, tie-low
     - ID bit 1, ID bit 0's constant, first buffer of wide_band
     - 50 to 130 um
   * - vclk_02
     - inv, a21oi
     - read-back of bit 8
     - 73 um
   * - aclk_01, vclk_16, vclk_17
     - buf each
     - wide_band along the record memory's north side to the LMS engine
     - legs of 240 to 430 um
   * - vclk_21
     - mux2, sdfrbpq, inv, two nand2
     - the copy at the take and the band's compare
     - 30 to 40 um

Read data bit 0 loses the ID's term by moving that input of its read value gate to a tie-low, so no gate is needed.
wide_band's net runs about 1,800 um from the register block to the LMS engine. The record memory lies between them,
and the engine's compare and copy sit in the channel south of it, which the start fills: at every cut across that
channel 90 to 96% of the Metal3 and Metal5 tracks carry start nets. With every other net held, the router found no
way into the channel (record K1 to K3), so the route may move start nets aside under the rules of *Plan of the
route* below.

Timing on release 1.3's routed top, from its final database with sign-off's functional constraints (setup at the slow
corner, hold at the fast one), and the detour that the plan adds, at 0.3 ns for each 100 um of reach and 0.1 ns for
each further gate (*Spare cells*):

.. list-table::
   :header-rows: 1

   * - path into
     - setup
     - hold
     - detour
   * - read data bit 0 (AXI read address)
     - +3.124
     - +0.264
     - none (a term removed)
   * - read data bit 1 (AXI read address)
     - +3.163
     - +0.262
     - about 0.5 ns (inv and nor2 at 50 to 130 um)
   * - read data bit 8 (AXI read address)
     - +3.633
     - +0.283
     - about 0.3 ns (inv and a21oi at 73 um)
   * - wide_band (AXI write address, strobes, data)
     - +4.45 to +4.74 at ERR_LIMIT's bits
     - +0.134 at ERR_LIMIT's bits
     - about 0.5 ns (nor2, nand2 and mux2 at 67 to 87 um)
   * - wide_band_q (from wide_band, aclk to vclk)
     - new path, a full vclk cycle
     - new path
     - about 2 ns (three buffers over 1,800 um)
   * - error_used_q through the dead band's compare
     - +2.287
     - +0.697
     - about 0.3 ns (inv and nand2 at 30 um)
   * - take_now's endpoints (``net3440``)
     - +1.076 on its driver's input
     - +0.886 on its driver's input
     - one more load at 35 um

Every touched path has the slack for its detour. The hold of the new paths is taken from the routed change, where
spare buffers or the route mend a miss, never a new cell. The change joins the LMS engine in the cycle that writes the
used error (frame cycle 0), away from release 1.2's multiplier datapath (+0.084 ns).

The change may touch Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5, and keeps every cell and everything
below Via1 and above Metal5. Its goals, derived from the edits and release 1.3's DEF before they are routed
(``scripts/eco_nets.py``), are no cell added, removed, resized or moved, and the 43 nets of the change rerouted:

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - which
   * - made from spare outputs
     - 15
     - one for each used gate's output
   * - connected (gain or lose a pin)
     - 14
     - the join nets above, both flops' Q nets and the aclk reset
   * - tie nets cut back
     - 13
     - the tie-low nets of the used clusters whose inputs leave them, aclk_03's own tie-low gaining read data bit 0's
       input
   * - tie nets emptied
     - 1
     - ``spare_aclk_00_high_0``

``make RELEASE=1.3 eco131-plan`` prints the list by cluster. The tie-high of cluster aclk_00 drives only its flop's
RESET_B, which the change takes to the aclk reset (Z3). The emptied tie net loses its wire and the Via1 on the tie
cell. The tie cell stays, with its output open, as every spare gate's output is. Its wire cannot stay as a stub, and
its removal changes Metal1 under the frozen check, so the net is listed under ``except`` with that reason. Each net
made from a spare output lands a new Via1 on an open output pin and is listed the same way. The ECO stage prints the
change's nets, and the build fails unless they are exactly the plan's. Start nets that the route moves aside count as
rerouted too, as the frozen check counts them (*Plan of the route*).

Plan of the route
-----------------

What the cut base masks fix is every cell, its place and orientation, and every layer below Via1. A start signal net
that moves aside on Via2 to Metal5 therefore remakes no mask beyond those that the change already remakes (Metal1 to
Metal5 and their vias, record K3). It does change the net's timing, which the sign-off run judges in full. The route
of the change may therefore move start nets aside, under these rules:

* Only signal nets move. Every net of the clock trees, every net into a clock pin (as liberty marks it), the supplies
  and every net into a partition pin stay held. No antenna figures stand behind a partition's pins at the top, so a
  moved wire into one could not be judged. Nets into the record memory's pins stay held too, since the first route
  could not move them clear of the memory's pin row.
* Only a net whose wire above Metal1 lies wholly inside the way's window may move, so that a move changes nothing
  outside it.
* A moved net keeps every Metal1 shape and every Via1 of its pins, and so does every net of the change but at a
  spare's open output, so Metal1 still changes only under the change's own Via1s. The router enters again the pins
  of a net that it routes and may land a Via1 a little off the start's (record L1), and held as the net's own special
  wire, Via1s shut it out of the pins altogether. So the route goes in rounds: after each detailed route, where a
  pin's Via1 of the start is gone and the router landed one Via1 of its own on the same pin, the stage puts the
  start's back in its place and draws the router's Metal2 wire to it, and the router then mends the markers that
  this leaves. A moved net whose Via1 that mending moves again goes back to its start's wire and is held, and the
  next round routes the rest around it, up to four rounds. The patched level's check of wiring and violations judges
  the result.
* A moved net may change only inside the window of the way that is tried, and may grow or shrink by at most the
  detour (100 um below). A net whose hold is thin may not get shorter by more than 0.5 um, which a landed pin access
  varies by; the held list gives each such net's loss over it, 1.4 ps at most.
* After the route, every moved net gets its change of length as a load, all at once, on release 1.3's extracted top,
  at both corners and in both modes, so that the costs of moved nets on one path add up; the route stops where a slack
  through a moved net falls below the floor of 0.05 ns. Each written net is checked against the antenna rules.
* A net whose slack cannot pay for the detour stays held (the margin below), and a held thin-path wire keeps the
  track on each side free of new wire inside the window, wherever the start leaves that track free by its layer's
  spacing.
* A movable net that the route leaves as it was keeps its start's wire and is not written. The change's 43 nets and
  the nets that moved are printed apart, and the frozen check's ``nets_rerouted`` must equal their sum.

The ECO stage (``flow/metal_eco.tcl``) refuses a net that breaks the first rule and stops on every breach of the
next three. ``make RELEASE=1.3 metal-change-aside`` shows the count of the last rule on the function-neutral
rehearsal, with one net made to move aside.

**Margin.** A moved net in the channel crosses at most its 60 um height and back with the jogs that the tracks need,
so the detour is 100 um. Its cost is found net by net on release 1.3's routed top, extracted, at each corner and in
both modes: the detour's wire capacitance (the estimate of 0.198 pF/mm at the slow corner and 0.156 pF/mm at the
fast one, times 1.46, since record K3 found this channel's wire 40 to 46% above its estimate) is added to the net,
and the change of its driver's slack is the cost. The same change at the hold side is what a net as much shorter
would lose. Over the 2,419 nets with wire in the windows the cost is:

.. list-table::
   :header-rows: 1

   * - corner
     - setup cost, median
     - setup cost, largest
     - hold loss, median
     - hold loss, largest
   * - slow
     - 0.21 ns
     - 0.70 ns
     - 0.19 ns
     - 0.52 ns
   * - fast
     - 0.07 ns
     - 0.22 ns
     - 0.06 ns
     - 0.16 ns

A net stays held where, at either corner and in either mode, its slack less its own cost is below 0.05 ns, the
floor for coupling and for the lumped load's error. A net whose hold slack is below 0.15 ns may move but not get
shorter. That holds 143 nets (116 for setup at the slow corner, 24 for hold at the fast corner and 3 for hold at the
slow one), and 45 may not get shorter. Among the held nets are the top's part of the partitions' history path into
``u_record/hold_data_q`` (``_04587_``, ``net2070``, ``net3169``, +0.040 ns) and release 1.2's LMS datapath
(``_03421_``, ``_03426_``, ``_06924_``, ``_06926_`` and others, +0.084 ns). ``net4347`` is held as well: its port
path reads -0.569 ns of hold under the stage's own constraints, which time ports without sign-off's port budgets.
The history path's wire into the record itself runs into the partitions' pins and is held by the first rule. The
list, with the reason for each net, is ``flow/esraj_epd/eco131.held``, made by ``make RELEASE=1.3 eco131-held``,
which fails unless the list made from release 1.3 equals the committed one.

**Ways.** Each way is a window in which unheld signal nets may move, and its ceiling is the number of those nets in
the start with the change's edits made (``make RELEASE=1.3 eco131-ways``). A way added after a run takes its reason
from that run's markers and is written here, with its window and ceiling, before its own run.

.. list-table:: Ways into the channel south of the record memory
   :header-rows: 1

   * - way
     - window (um), and what the session blocks
     - nets with wire in it
     - of the change
     - clock or supply
     - into a partition or memory
     - on thin paths
     - with wire beyond it
     - ceiling
   * - east
     - x 1790 to 2016.58, y 1814.4 to 1874.88 (the channel's east part, from the cluster vclk_21 to the mouth), and
       x 2016.58 to 2070, y 1814.4 to 1910 (the mouth, with cluster vclk_01)
     - 887
     - 12
     - 25
     - 188
     - 11
     - 323
     - 328
   * - east-round
     - the east window, with Metal5 blocked over the record memory (x 1232.1 to 2016.58, y 1874.88 to 1993.66)
     - 887
     - 12
     - 25
     - 188
     - 11
     - 323
     - 328
   * - east-clear
     - the east-round window and block, less the pocket of cluster vclk_01 (x 2016.58 to 2033.5, y 1846 to 1867):
       x 1790 to 2016.58, y 1814.4 to 1874.88; x 2016.58 to 2070, y 1867 to 1910; x 2033.5 to 2070, y 1814.4 to 1867;
       x 2016.58 to 2033.5, y 1814.4 to 1846
     - 881
     - 12
     - 25
     - 188
     - 11
     - 344
     - 301
   * - west
     - x 1180 to 1232.1, y 1814.4 to 1910 (the west mouth), and x 1232.1 to 1840, y 1814.4 to 1874.88 (the channel
       from its west end to the cluster vclk_21)
     - 1,954
     - 12
     - 43
     - 411
     - 116
     - 400
     - 972

The east way is tried first. wide_band's last leg runs from the spare buffer of vclk_17, north of the memory, about
200 um east, 150 um down past the memory's east end and 190 um west along the channel to vclk_21, about 540 um in all.
The first round's routes round the east end left three to six violations beside the partitions' pins at the
channel's south edge and in the cluster vclk_01, all inside this window. The west way is three times as long and
crosses the whole channel, so it is the fallback.

The first route of the east way ran under the rules as first written, which let nets into the memory's pins and nets
with wire beyond the window move, and kept free tracks clear of movable wire alone (ceiling 737). Its violations lay
at the memory's pin row (y 1872.7 to 1874.9), on nets that it had moved there, and where free tracks met the start's
wire; its leg came down over the memory's south edge on Metal5 and shorted a moved net at (2003.2, 1876.0); and moved
nets changed outside the window and at their Via1s (record L1). The rules above now hold the memory's nets, move only
nets wholly inside the window and keep free tracks at spacing from all start wire, and the way east-round keeps the
leg off the memory.

The route of east-round moved 63 nets and left 11 violations (12 once the names in the router's report are read in
one form). Every one lay in the pocket from (2017.3, 1848.3) to (2031.0, 1865.8), on Metal2 and Metal3, where the
leg came down at x 2022 to 2025 um through the spare cluster of vclk_01: shorts and spacing between the cluster's
tie nets (``spare_vclk_01_low_0`` to ``_2``), the record's nets (``u_record/mem_error_q[4]`` and ``[5]``,
``u_record/mem_record_q[49]``) and the leg, all of which the router had moved there, with the count stuck at 11
over its last six starts. The way east-clear therefore holds every net with wire in that pocket, so that the leg
comes down east of the cluster and passes south of it, and nothing in the pocket can be pushed into its neighbours.
Its route closed in two rounds, with 24 nets moved aside and none of their Metal1 or Via1 changed (record L1), and
``ECO131_WAY`` is east-clear. In the delivered GDS Metal1 is unchanged, since each Via1's Metal1 enclosure lies on the
cells' own Metal1: the change remakes Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5.

The goal of ``nets_rerouted`` is at least 43, the change's own nets, and at most 43 plus the largest ceiling,
1,015. ``make RELEASE=1.3 eco131-plan`` fails unless the configuration's goal is that, from the ways file, and this
table gives the ways file's ceilings.

**Attempts.** An attempt is one way with its window, and each attempt changes what the last one's violations call
for. Sweeping router seeds or settings is not an attempt, and no attempt leaves the whole top unheld. If three
well-founded attempts leave a violation, the route stays open with its best figure, and release 1.3 stays the
delivered release.

Release 1.3.2
=============

Release 1.3.2 is release 1.3.1 with every flop that another running domain reads on a reset whose assertion is
synchronized, as *Resets* requires. It changes three places:

* Each side of the capture FIFO takes the other side's reset from the second copy of its own synchronizer
  (``u_read_reset`` on vclk, ``u_write_reset`` on mclk), and the read side takes the vclk logic's second reset. The
  head word, ``rd_valid``, the pointers and the drop count behind CAP_DROPS change only at a clock edge of their own
  side, so the LMS engine takes a capture at the head whole or not at all.
* The register block's view of the vclk reset, which ends an outstanding tap or record operation with SLVERR and
  clears ``CTRL.meas_en``, and its AXI ready flops take the vclk logic's second reset. Every transfer that the port
  accepts gets exactly one response, and a register write is taken whole or not at all.
* RULE_FLAGS takes the vclk logic's second reset.

The function, the registers, ID (0x45504402), the latency and the throughput are release 1.3.1's. After a vclk reset
alone the AXI ports are ready again at the first aclk edge after the second copy's release, which is one vclk edge
after the first copy's, so in half of the release phases a transfer presented at once is taken one aclk cycle later
than in release 1.3.1.

The change is kept as the patch ``eco/rtl-1.3.2.patch`` and built as a functional ECO on release 1.3.1's routed top
(``esraj_epd_eco132``). Two flops, the second copies of the FIFO's synchronizers, are added with their tie cells and
clock leaves, the moved reset pins read nets of the second vclk copy through new buffers, and the repair buffers the
long new reset nets. Every cell of release 1.3.1 stays where it is, and the buffers of the first copy that lose all
their loads are removed. The partition is release 1.3's. The 150 MHz grade takes the same patch as an ECO on its own
routed top (``esraj_epd_eco150``), with release 1.2's function otherwise.
