Radar detector interface
========================

This document gives what you see at the ports and registers of ``radar_detector``, fully enough to drive it and to check it. The data formats and the arithmetic behind them are in the specification (``doc/plan.rst``).

Ports
-----

=====================  ===  =====  =========  ===========================================================
port                   dir  width  clock      function
=====================  ===  =====  =========  ===========================================================
clk                    in   1      -          core clock, 1.0 GHz
rst_n                  in   1      async      core reset, active low
ingress_tdata          in   128    clk        four samples of one sub-band group
ingress_tuser          in   1      clk        sub-band group (0: sub-bands 0 to 3, 1: 4 to 7)
ingress_tvalid         in   1      clk        beat valid, never back-pressured
report_tdata           out  64     clk        pulse report
report_tvalid          out  1      clk        report valid
report_tready          in   1      clk        report accepted
capture_tdata          out  128    clk        eight capture samples
capture_tuser          out  3      clk        sub-band of the packet
capture_tvalid         out  1      clk        capture beat valid
capture_tready         in   1      clk        capture beat accepted
capture_tlast          out  1      clk        last (128th) beat of a packet
reg_clk                in   1      -          register-port clock, 200 MHz, asynchronous to clk
reg_rst_n              in   1      async      register-port reset, active low
reg_req                in   1      reg_clk    request
reg_write              in   1      reg_clk    1 for a write
reg_addr               in   16     reg_clk    word address
reg_wdata              in   32     reg_clk    write data
reg_ack                out  1      reg_clk    acknowledge
reg_rdata              out  32     reg_clk    read data, valid while reg_ack is high
scan_mode              in   1      static     1 in scan test
scan_enable            in   1      clk        1 to shift the chains
scan_in                in   8      clk        chain inputs
scan_out               out  8      clk        chain outputs
=====================  ===  =====  =========  ===========================================================

Both streams follow AXI4-Stream. A beat moves in a cycle with ``tvalid`` and ``tready`` both high, ``tdata`` and the side-band signals hold while ``tvalid`` is high and ``tready`` low, and ``tvalid`` does not fall before the beat moves, except by a core reset.

Ingress
~~~~~~~

A beat with ``ingress_tvalid`` high is taken in every cycle. Sample k of the beat (k = 0 to 3) lies in bits [32k + 31 : 32k] and belongs to sub-band 4 ``ingress_tuser`` + k, with I in the lower 16 bits. The beats of the two groups alternate (group 0, group 1, group 0 and so on). The average rate is one beat per 16.28 cycles, and up to five beats in consecutive cycles are accepted from an empty buffer. The front end takes one beat every fourth cycle at most. A beat that finds the four-entry buffer full is lost and counted in ``INGRESS_DROPS``. Runs of up to 22 beats may come as fast as one every fourth cycle if the average rate holds over the run and the gap after it. A longer run can overflow the eight-entry input queue of a prefix engine, which takes one sample every 16 cycles, and the samples lost there are counted in ``SLOT_DROPS``.

Pulse reports
~~~~~~~~~~~~~

Each labeled pulse gives one beat in the format of the specification's report table. Reports are not dropped at the port: while ``report_tready`` is low, reports wait in the block and descriptors collect in the descriptor memory, which drops new pulses (``DESC_DROPS``) when it is full.

A pulse of a sub-band whose bit is set in ``REPORT_MASK`` gives no beat (new in release 1.3). The mask bit is taken when the report is formed and applied as the report enters the block's report queue. A report formed or queued before its bit was set is still sent, and a masked report that meets a full queue waits for room and is then dropped.

Capture readout
~~~~~~~~~~~~~~~

A packet is 128 beats of one frozen sub-band, oldest first, with the sub-band in ``capture_tuser`` on every beat and ``capture_tlast`` on the last. Packets of different sub-bands never interleave. Back-pressure only delays the readout, and the sub-band stays frozen meanwhile. After its packet, or after a pending freeze is released, a sub-band records 1,024 new samples (33.3 us) before anything can freeze it again, so every packet holds consecutive samples.

Register port
~~~~~~~~~~~~~

The register port uses a four-phase handshake on ``reg_clk``.

1. You set ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raise ``reg_req``. They must hold until ``reg_ack`` is high.
2. The block performs the access in the core domain and raises ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. You lower ``reg_req``.
4. The block lowers ``reg_ack`` once the core has seen the request fall. Only then can the next request start.

An access takes about 8 cycles of ``reg_clk`` when the core answers at once. ``reg_clk`` may stop while no access is in progress (``reg_req`` and ``reg_ack`` low), and it must run while ``reg_rst_n`` is low. The register-port side takes no request while it is in reset, and a request that is still high when a register-port reset has released is served then. ``reg_ack`` is low during and after either reset, until a request has been served.

Registers
---------

Addresses are word addresses. Every access to an address that is not listed is acknowledged, reads 0 and writes nothing. Bits outside a register's listed fields read 0, and writes to them are ignored.

==========  ===================  ====  ==========  =======================================================================================================
address     name                 type  reset       function
==========  ===================  ====  ==========  =======================================================================================================
0x0000      ID                   RO    0x52534402  block identifier and version (0x52534401 in release 1.2)
0x0001      CONTROL              RW    0           [0] ARRAY_DISABLE, [1] TREE_HOLD
0x0002      CAPTURE_TRIGGER      WO    -           write with [0] = 1 freezes every pending sub-band and every recording one outside its hold-off; reads 0
0x0003      STATUS               RO    -           [7:0] capture states frozen (1 per sub-band), [16:8] descriptors queued, [17] array busy
0x0004      INGRESS_DROPS        RC    0           beats lost at the ingress buffer
0x0005      SLOT_DROPS           RC    0           samples lost to the correlators' windows or queues
0x0006      DESC_DROPS           RC    0           pulses lost because the descriptor memory was full
0x0007      REPORT_COUNT         RC    0           reports sent
0x0008      ARRAY_IDLE_MIN       RC    0xFFFFFFFF  least idle cycles in any batch completed since reset or the last write. A write sets it to 0xFFFFFFFF
0x0009      SYNC_DETECTS         RC    0           sync array detections
0x000A      PREFIX_DETECTS       RC    0           cyclic-prefix detections
0x000B      REPORT_MASK          RW    0           [7:0] one bit per sub-band, 1 drops that sub-band's reports; [31:8] read 0 (new in release 1.3)
0x0010+sb   SUBBAND_CONFIG[sb]   RW    0           [3:0] QUANT_SHIFT, [7:4] PREFIX_SHIFT, [11:8] CAPTURE_SHIFT
0x0018      PULSE_THRESHOLD      RW    0x00001020  [7:0] K_on, [15:8] K_off (in eighths of the floor)
0x0019      PULSE_MIN_LEVEL      RW    0x00000040  [23:0] least envelope that starts a pulse
0x001A      PREFIX_THRESHOLD     RW    0x000000A0  [7:0] T_p (in 256ths)
0x001B      SYNC_THRESHOLD_LTE   RW    0x00000400  [15:0] threshold of references 0 to 2
0x001C      SYNC_THRESHOLD_NR15  RW    0x00000400  [15:0] threshold of references 3 to 5
0x001D      SYNC_THRESHOLD_NR30  RW    0x00000200  [15:0] threshold of references 6 to 8
0x0020      DESC_ADDR            RW    0           [7:0] descriptor memory word for the two reads below
0x0021      DESC_DATA_LO         RO    -           bits [31:0] of the word at DESC_ADDR
0x0022      DESC_DATA_HI         RO    -           bits [63:32] of the word at DESC_ADDR
0x1000+w    REFERENCE[w]         RW    -           reference memory word w (0 to 255)
0x1100+w    TREE[w]              RW    -           tree node w (0 to 63), bits [27:0]
==========  ===================  ====  ==========  =======================================================================================================

RC counters other than ``ARRAY_IDLE_MIN`` saturate at 0xFFFFFFFF and clear on any write to their address. Writes to RO registers are acknowledged and ignored. ``DESC_ADDR`` selects a word of the descriptor queue, which after a core reset writes word 0 first and then each next word, wrapping after word 255. A configuration change takes effect from the next sample that the unit concerned starts, and samples already in the pipeline may use either value.

Shared memories
~~~~~~~~~~~~~~~

Three memories are shared between the register port and the datapath. The datapath wins every cycle in which both want the memory, and the register access waits for the next free cycle while the handshake holds. A read therefore returns the word as it stands after every datapath write up to that cycle.

=================  ============================================  ==============================================================================================================================================================
memory             datapath use                                  result of a register access that meets it
=================  ============================================  ==============================================================================================================================================================
reference          read in every busy array cycle                waits for an idle cycle, at most one batch (4.2 us); set ARRAY_DISABLE before a rewrite, because taps of old and new references would otherwise mix in a batch
tree nodes         read every other cycle during a walk          waits at most one cycle; set TREE_HOLD before a rewrite, because a walk would otherwise mix old and new nodes
descriptors        written when a pulse ends, read by the judge  waits for a cycle without either; a read of a word being written returns the new word
=================  ============================================  ==============================================================================================================================================================

The capture memories are not reachable from the register port.

Requests that can meet
~~~~~~~~~~~~~~~~~~~~~~

==================================================  ============================================================================================================================================================
case                                                outcome
==================================================  ============================================================================================================================================================
capture trigger during a readout                    the sub-band being read out and the KEPT ones are unchanged; PENDING ones and RECORDING ones outside their hold-off become KEPT and follow in sub-band order
capture trigger while a freeze is pending           the sub-band becomes KEPT whatever its label
descriptor or trigger during a capture hold-off     the sub-band keeps recording and nothing is counted, and the pulse is judged and reported as usual
label of a pulse whose sub-band is already frozen   no effect on the capture
counter write in the cycle of an increment          the counter reads its cleared value afterwards (0, or 0xFFFFFFFF for ARRAY_IDLE_MIN), and the increment is lost
ARRAY_DISABLE set during a batch                    the reference in progress completes, the rest of the batch is skipped and marked not judged
TREE_HOLD set during a walk                         the walk stops before its next node read and starts again from node 0 when the bit clears
configuration write during traffic                  takes effect from the next sample; the order against samples in flight is free
REPORT_MASK write while reports flow                a report formed within three clk cycles of the write's access cycle may keep the old bit, and every later one takes the new bit. A report already in the queue is sent
REPORT_MASK bit set for a report at a full queue    a report formed after the write waits for room and is then dropped, and one formed before it is sent
==================================================  ============================================================================================================================================================

Resets
------

``rst_n`` alone resets the core. Ingress beats are ignored, both streams hold ``tvalid`` low, and no register request is acknowledged until the reset has ended and its pipeline has released (5 cycles of ``clk`` after ``rst_n`` rises). A capture packet in progress stops without ``capture_tlast``. A register request that was waiting is then served as if it had just arrived, so a write can take effect twice and a read returns fresh data. The core's read-data register has no reset, so a read served before the reset returns the data of its access, and one served after it returns the register's value at that time, which can be its reset value.

``reg_rst_n`` alone resets the register-port side. ``reg_ack`` goes low and a request in progress is abandoned. Its write may or may not have taken effect. The core and both streams carry on.

Each reset acts at the ports from the fourth rising edge of its own clock after its pin falls (``clk`` for ``rst_n``, ``reg_clk`` for ``reg_rst_n``), once it has passed the reset synchronizer, the reset pipeline and the local stage. Ingress beats and register requests in the cycles before that edge may still be taken.

``rst_n`` must last at least 20 cycles of ``clk`` and four cycles of ``reg_clk``, and ``reg_rst_n`` at least 1,000 cycles of ``reg_clk`` (5 us). The specification derives both. A shorter core reset lets the core serve an access again after the reset although ``reg_ack`` has already answered it, so a write takes effect once more. The same can happen when ``reg_req`` stays high for more than one cycle of ``reg_clk`` after ``reg_ack`` rises, so lower it at once if a core reset can meet the access. A shorter register-port reset lets the late acknowledge of an abandoned reference access answer the next request. The first access after a reset can start in the first cycle after the reset ends, and it is acknowledged once the reset pipelines have released.

Integration notes
-----------------

DMA realignment
~~~~~~~~~~~~~~~

A core reset can cut a capture packet short, so the DMA must not count beats across a reset. It should end the current buffer at ``capture_tlast`` or at a change of ``capture_tuser``, and treat a buffer of fewer than 128 beats as broken. The next packet starts with the next KEPT sub-band, which ``capture_tuser`` names on its first beat.

Clock and pins
~~~~~~~~~~~~~~

``clk`` enters at the middle of the south edge, and the three streams lie on the south edge in the order of ``constraints/pin_order.txt``. The register port and scan pins lie on the west edge. The ingress port is sampled by a register next to its pins with 400 ps of input delay, and report and capture outputs leave from registers next to their pins with 450 and 500 ps of output delay. The register-port pins carry 2.5 ns each way against ``reg_clk``.
