=====================
Esraj-EPD interface
=====================

This note lists what is seen at the ports and registers of ``esraj_epd`` and of its partition ``epd_quad``. Behaviour
behind them is in *Esraj-EPD specification*. Every bus is little-endian by channel: channel c owns
``pat_code[10c+9:10c]``, ``pat_tset[7c+6:7c]`` and bit c of the one-bit-per-channel buses.

Top ports
=========

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``vclk``
     - in
     - 1
     -
     - core clock, 7.5 ns
   * - ``mclk``
     - in
     - 1
     -
     - TMU clock, 8 ns, asynchronous to vclk
   * - ``sclk``
     - in
     - 1
     -
     - scan shift clock, 20 ns
   * - ``rst_vclk_n``, ``rst_aclk_n``, ``rst_mclk_n``
     - in
     - 1 each
     - async
     - domain resets, active low
   * - ``aclk_out``
     - out
     - 1
     -
     - aclk forwarded to the AXI master
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static / sclk
     - test controls, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - sclk
     - scan chains
   * - ``pat_valid``, ``pat_code``, ``pat_level``, ``pat_tset``
     - in
     - 16, 160, 16, 112
     - vclk
     - pattern edges; input delay 0.3 ns min, 3.4 ns max
   * - ``edge_valid``, ``edge_code``, ``edge_level``
     - out
     - 16, 160, 16
     - vclk
     - corrected edges; output delay 2.6 ns, hold 0.2 ns; code and level are 0 while valid is 0
   * - ``cap_valid``, ``cap_tag``, ``cap_error``
     - in
     - 1, 8, 8
     - mclk
     - TMU captures; input delay 3.6 ns max
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - both
     -
     - aclk
     - AXI4-Lite slave, 16-bit address, 32-bit data, 7.5 ns in and out

The AXI4-Lite port has ``awvalid``, ``awready``, ``awaddr[15:0]``, ``wvalid``, ``wready``, ``wdata[31:0]``,
``wstrb[3:0]``, ``bvalid``, ``bready``, ``bresp[1:0]``, ``arvalid``, ``arready``, ``araddr[15:0]``, ``rvalid``,
``rready``, ``rdata[31:0]`` and ``rresp[1:0]``, each with the prefix ``s_axi_``. There is no protection input.

AXI4-Lite behaviour
===================

The slave runs one transaction at a time. Its ready outputs are registers. When it is idle and sees both
``awvalid`` and ``wvalid`` high, it raises ``awready`` and ``wready`` together for one cycle in the next aclk cycle.
When it is idle and sees ``arvalid`` high, it raises ``arready`` for one cycle in the next aclk cycle. When a complete
write and a read are both presented to an idle slave in the same cycle, the write is taken first and the read waits.
The response of a write (``bvalid``) or a read (``rvalid``) holds until the master takes it. The slave is idle again
from the aclk edge at which the master takes a response. While the aclk logic is in reset, or the vclk logic's second
reset is asserted (*Esraj-EPD specification*, Resets), awready, wready and arready are low.

Responses are OKAY (0), except SLVERR (2) for an address that no register decodes (a write there changes nothing and a
read returns 0), and for a tap or record operation that the vclk logic had not finished at the vclk edge at which its
second reset asserts. One that the vclk logic had finished answers OKAY. Address bits 1:0 are ignored. Byte strobes
apply to the read-write registers and to the clearing of RULE_FLAGS. A write to a read-only register answers OKAY and
changes nothing. A write to TAP_CMD takes its fields from the whole data word.

Registers
=========

Addresses are byte addresses. Bits not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x0000
     - ID
     - RO
     - 31:0 = 0x45504401, 0x45504402 from release 1.3.1
     -
   * - 0x0004
     - CTRL
     - RW
     - 0 meas_en, 1 lms_en, 11:8 meas_pin
     - 0
   * - 0x0008
     - LANE_EN
     - RW
     - 15:0, one enable per channel
     - 0
   * - 0x000C
     - STEP
     - RW
     - 4:0 width (s_w), 12:8 bias (s_b)
     - 0x0612 (s_w 18, s_b 6)
   * - 0x0010
     - RULE_FLAGS
     - RW1C
     - 15:0, sticky two-cycle rule violations
     - 0
   * - 0x0014
     - CAP_DROPS
     - RO
     - 7:0, captures dropped with the FIFO full, wrapping
     - 0
   * - 0x0018
     - LMS_COUNT
     - RO
     - 15:0 applied (cancelled write-backs and updates limited or in the dead band included), 31:16 skipped by the
       clamp rule, each wrapping
     - 0
   * - 0x001C
     - MEAS_COUNT
     - RO
     - 15:0, edges reported since measurement started, wrapping; bits 7:0 are the next tag
     - 0
   * - 0x0020
     - TAP_WORD0
     - RW
     - 31:0, word 0 to write, or word 0 read
     - 0
   * - 0x0024
     - TAP_WORD1
     - RW
     - 31:0, word 1 to write, or word 1 read
     - 0
   * - 0x0028
     - TAP_CMD
     - WO
     - 6:0 tset, 11:8 pin, 16 read (1) or write (0). Reads 0.
     -
   * - 0x0030
     - REC_ADDR
     - RW
     - 7:0 record index
     - 0
   * - 0x0034
     - REC_LO
     - RO
     - 31:0 of the record at REC_ADDR, read from the memory by this access
     -
   * - 0x0038
     - REC_HI
     - RO
     - 63:32 of the record that the last REC_LO read returned
     - 0
   * - 0x003C
     - ERR_LIMIT (added in release 1.1)
     - RW
     - 6:0 limit, 0 for no limit; 8 wide_band (release 1.3.1), dead band of 2 codes in place of 1
     - 0

The reset column applies at the aclk reset for registers of the aclk logic (CTRL, LANE_EN, STEP, ERR_LIMIT,
TAP_WORD0, TAP_WORD1, REC_ADDR, REC_HI), at the vclk reset for RULE_FLAGS, LMS_COUNT and MEAS_COUNT, and at the mclk
or vclk reset for CAP_DROPS. The vclk reset also clears CTRL.meas_en. ERR_LIMIT keeps its value through a vclk or an
mclk reset alone, as STEP does.

A write changes a read-write register at the aclk edge that accepts it, so a LANE_EN write governs the pattern sample
taken at that edge and every later one.

ERR_LIMIT takes bits 6:0 of the write data when write strobe 0 is set, so a write of 128 or more keeps only those bits
(128 reads back as 0, no limit). In release 1.0 no register decodes 0x003C, and an access there answers SLVERR. This
is the only difference at the port between the two releases with ERR_LIMIT at 0. ID keeps the value 0x45504401 in
release 1.1, and software tells the releases apart by the response to a read of 0x003C: OKAY in release 1.1, SLVERR
in release 1.0.

Release 1.3.1 adds ``ERR_LIMIT.wide_band`` (bit 8) and reads ID as 0x45504402. Bit 8 is written with write strobe
1, reads back, and is cleared by the aclk reset with bits 6:0 and kept through a vclk or mclk reset alone. Bits 7
and 31:9 read 0, so a write of 0x1FF reads back as 0x17F. A write with strobe 0 alone keeps bit 8, and one with strobe
1 alone keeps bits 6:0. With bit 8 at 0 the block behaves as release 1.3, and hence release 1.2, in every cycle except
the read of ID.

Release 1.2 keeps the register map and the ID value of release 1.1 and changes only the update that the LMS engine
makes from a capture (*Esraj-EPD specification*, LMS update): a limit bounds the error that an update uses instead of
skipping the capture, an error of -1, 0 or +1 moves no tap, and every tap gets dither bits of its own. No register
read tells release 1.2 from release 1.1, so software learns the release from the chip that carries the block.

Tap access
----------

Software writes TAP_WORD0 and TAP_WORD1 and then TAP_CMD with read = 0. The block writes word 0 and word 1 of the
chosen pin and timing set in consecutive cycles of port B, and the write response to TAP_CMD comes after both are
written. With read = 1 it reads both words into TAP_WORD0 and TAP_WORD1 and responds after both are there. Either
response comes within 12 aclk cycles after the TAP_CMD write was taken, whatever the LMS engine is doing. A read that
ends with SLVERR leaves TAP_WORD0 and TAP_WORD1 unchanged.

Record access
-------------

Software writes REC_ADDR and reads REC_LO. That read takes the record from the memory in a free cycle, returns bits
31:0, and keeps bits 63:32 for REC_HI. The response comes within 12 aclk cycles.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - write and read presented to an idle AXI slave in one cycle
     - the write is taken first
   * - RULE_FLAGS bit set by a violation close to the write of 1 that clears it
     - a write of 1 clears the bit at the first vclk edge after the aclk edge that accepts it. A violation by the
       sample taken at the accepting edge sets it again, so the bit stays set, and one by an earlier sample is cleared
   * - register write to a tap set while the LMS engine updates that set
     - the register write wins; the LMS write-back is cancelled, the capture counts as taken and its error is written
   * - lane read (port A) of the address that port B writes in the same cycle
     - the read returns the write data
   * - tap set written while the lane reads it
     - the edge uses either the whole old set or the whole new set
   * - history write and LMS record access in one cycle
     - the LMS access goes first, the history write follows in the next cycle
   * - register read of a record and a history write or LMS access in one cycle
     - the register read waits for a free cycle and returns the record as it is then
   * - STEP written while an update is in flight
     - the order is free: that update uses the old or the new step, and every later capture uses the new one
   * - CTRL write that changes meas_pin while meas_en is 1
     - measurement restarts: the tag count returns to 0 and the FIFO is flushed
   * - lane enable falling in the cycle of an edge on that channel
     - the edge is accepted if lane_en is 1 in the cycle in which the sample stands in the pattern register (stage 0)
   * - CAP_DROPS, LMS_COUNT or MEAS_COUNT read while it counts
     - the read returns the value before or after the increment
   * - ERR_LIMIT written while an update is in flight
     - the update finishes with the old limit, and every capture taken at a later edge than the one that accepts the
       write uses the new one
   * - ERR_LIMIT write accepted at the vclk edge that takes a capture
     - that capture uses the old limit, and every capture taken at a later edge the new one
   * - ERR_LIMIT written while captures wait in the FIFO
     - each uses the limit that ERR_LIMIT holds when the LMS engine takes it
   * - ERR_LIMIT write accepted while a capture makes its way to an empty FIFO
     - the order is free for a write accepted at vclk edges 3 to 11 after the mclk edge that samples the capture's
       cap_valid (the first vclk edge after it counted as 1): the capture uses the old or the new limit. A write accepted earlier applies to it, and one accepted at edge 12 or later does not
   * - ERR_LIMIT.wide_band written while an update is in flight, or at the take edge (release 1.3.1)
     - as for the limit: the band is copied with the limit at the take, so the update in flight finishes with the old
       band, a capture taken at the edge that accepts the write uses the old band, and every later capture the new one
   * - write and read of ERR_LIMIT presented to an idle AXI slave in one cycle
     - the write is taken first, so the read returns the new limit
   * - capture beyond the limit whose record is clamped in the direction of its error
     - the clamp rule skips it and it counts in LMS_COUNT.skipped, and its error and error-valid bit are written as
       for every capture
   * - register write to a tap set while the LMS engine handles a skipped capture of that set
     - the register write lands, there is no write-back to cancel, and the capture counts as skipped
   * - LMS_COUNT read while a capture that the limit bounds counts
     - applied reads as before or after its increment, and skipped does not change
   * - aclk reset asserting while the LMS engine takes captures
     - ERR_LIMIT and CTRL.lms_en take the aclk reset with synchronized assertion and clear at one aclk edge, and the
       LMS engine samples both directly at the take edge, so no capture is taken with the cleared limit. An
       update in flight finishes with the limit copied when its capture was taken
   * - ERR_LIMIT write whose response is still outstanding when the aclk reset asserts
     - the reset wins, so ERR_LIMIT reads 0 after the reset, and the write gets no response, because the port is in
       reset
   * - ERR_LIMIT written in the first cycle after an aclk reset alone or a joint reset
     - the write completes normally and applies to every capture taken after the edge that accepts it, and no
       capture is taken before software sets CTRL.lms_en and CTRL.meas_en again
   * - ERR_LIMIT written in the first aclk cycle after a vclk reset alone ends
     - the write completes normally, and the first capture taken after measurement is enabled again uses the limit
       that ERR_LIMIT then holds, whether kept through the reset or newly written
   * - ERR_LIMIT written during or in the first cycle after an mclk reset alone
     - the AXI port is not affected by the mclk reset, the write completes normally, and every capture accepted
       after the reset uses the limit that ERR_LIMIT holds when the LMS engine takes it

Partition ports
===============

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``vclk``
     - in
     - 1
     - clock from the top's vclk tree (sclk in shift mode)
   * - ``rst_n``, ``srst_n``
     - in
     - 1, 1
     - vclk reset with asynchronous assertion, and its copy with synchronized assertion
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 2, 2
     - test
   * - ``in_valid``, ``in_code``, ``in_level``, ``in_tset``
     - in
     - 4, 40, 4, 28
     - accepted edges from the pattern stage (stage 0 register)
   * - ``out_valid``, ``out_code``, ``out_level``
     - out
     - 4, 40, 4
     - corrected edges (stage 9 register), code and level 0 while valid is 0
   * - ``lane_en``
     - in
     - 4
     - lane enables
   * - ``tap_req``, ``tap_we``, ``tap_lane``, ``tap_addr``, ``tap_wdata``
     - in
     - 1, 1, 2, 8, 32
     - port-B access of lane tap_lane's memory in this cycle
   * - ``tap_rdata``, ``tap_ack``
     - out
     - 32, 1
     - ack and read data two cycles after the request (zero data after a write)
   * - ``meas_en``, ``meas_lane``
     - in
     - 1, 2
     - measured lane of this partition
   * - ``hist_valid``, ``hist_data``
     - out
     - 1, 51
     - one cycle per measured edge, from stage 9: {clamp, corrected, tset, level, w3, w2, w1, w0}; data 0 while
       hist_valid is 0

The tap port has no input register: a request presented in cycle r reaches port B in cycle r, and ``tap_ack`` with
``tap_rdata`` is high in cycle r + 2, from the register beside the macro.
