=================================================
Caura-NWL network-listen engine: interface
=================================================

1 Ports
=======

The block ``nwl`` has the ports in the next table. Streams follow AXI4-Stream: a beat
transfers in a cycle in which ``tvalid`` and ``tready`` are both high, and a source holds
``tdata`` and ``tlast`` while ``tvalid`` is high and ``tready`` low.

======================  ====  =====  ==========  ==============================================
Port                    Dir   Width  Clock       Function
======================  ====  =====  ==========  ==============================================
m_axis_host_tdata       out   64     clk         host out: dump words and result records
m_axis_host_tlast       out   1      clk         last word of a dump or of a search's results
m_axis_host_tvalid      out   1      clk
m_axis_host_tready      in    1      clk
clk                     in    1                  core clock, 1.0 GHz
rst_n                   in    1      async       core reset, active low, at least 4 cycles
s_axis_host_tdata       in    64     clk         host in: capture words for a load
s_axis_host_tlast       in    1      clk         ends a load
s_axis_host_tvalid      in    1      clk
s_axis_host_tready      out   1      clk         high only while a load runs
s_axis_fe_tdata         in    24     clk         front-end sample (section 2)
s_axis_fe_tvalid        in    1      clk
s_axis_fe_tready        out   1      clk         high whenever the core is out of reset
ring_clk                in    1                  configuration ring clock, 50 MHz
ring_rst_n              in    1      ring_clk    ring reset, synchronous, active low
ring_data_in            in    1      ring_clk    serial data from the previous ring stage
ring_data_out           out   1      ring_clk    bit 0 of the ring shift register
ring_shift              in    1      ring_clk    shift one bit per cycle
ring_update             in    1      ring_clk    transfer the shift register (section 4)
scan_en                 in    1                  scan shift enable and clock gate test enable
scan_mode               in    1                  test mode: core reset synchronizer bypassed
scan_in                 in    17                 chains 0 to 15 on clk, chain 16 on ring_clk
scan_out                out   17                 chain outputs
======================  ====  =====  ==========  ==============================================

All ports except ``ring_*`` and ``scan_*`` lie on the north edge, in the order of the
table, west to east. ``ring_*`` and ``scan_*`` lie on the west edge. In functional mode
``scan_en`` and ``scan_mode`` must be low. ``scan_out`` carries the last flop of each chain
and is defined only in test; in functional mode it may be unknown until that flop is
written. ``m_axis_host_tlast`` is known from the reset on, ``m_axis_host_tdata`` only while
``m_axis_host_tvalid`` is high.

2 Front-end stream
==================

Each beat is one 3.84 Msps sample. The block accepts a beat in every cycle in which it is
out of reset.

=======  ===================================
Bits     Field
=======  ===================================
8:0      I, signed
17:9     Q, signed
20:18    gain index ``g``: the front end's gain was reduced by ``6 g`` dB
23:21    ignored
=======  ===================================

3 Host in stream
================

During a load, each beat is one capture word, written in order from word 0:

=======  ===================================================
Bits     Field
=======  ===================================================
38:0     capture word (specification, section 3.1)
63:39    ignored
=======  ===================================================

The beat with ``tlast`` ends the load. Beats after word 20,479 are accepted and dropped.
Outside a load ``s_axis_host_tready`` is low.

4 Configuration ring
====================

4.1 Shift and update
--------------------

The ring shift register is 64 bits. In each ``ring_clk`` cycle with ``ring_shift`` high it
shifts one place towards bit 0, taking ``ring_data_in`` into bit 63, and
``ring_data_out`` is bit 0, so words are sent and received bit 0 first, and a word written
by 64 shifts is read back by the next 64. In a cycle with ``ring_update`` high (and
``ring_shift`` low), the ring:

1. copies the shift register into the held word and raises the request to the core, if
   no request is pending; otherwise the update is not taken;
2. loads the status word of section 4.3 into the shift register, so the next 64 shifts
   read it out. Its bit 0 appears on ``ring_data_out`` at once.

``ring_shift`` and ``ring_update`` high in the same cycle act as a shift alone. A request is
pending from the update that raises it until the ring sees the core's acknowledge
(specification, section 16.3). The master learns whether an earlier update has been taken
from bit 0 of the status of a later one.

4.2 Configuration word
----------------------

The next table gives the word that the master shifts in before an update.

=======  ==================  ========  =====================================================
Bits     Field               Default   Function
=======  ==================  ========  =====================================================
3:0      command             none      0 none, 1 capture, 2 load, 3 search, 4 dump, others none
4        write_config                  1: bits 41:5 replace the pending configuration
9:5      candidate_count     16        candidates replayed after a search, 0 to 16 (above 16: 16)
10       search_after        1         start a search when a capture or a load ends
25:11    dump_start          0         first word of a dump (20,480 and above: 0)
41:26    dump_length         0         words in a dump, 0 to 20,480 (above: 20,480)
63:42    reserved                      ignored
=======  ==================  ========  =====================================================

The core takes a word as one unit. With ``write_config`` set, the fields replace the
pending configuration. A command other than none starts its operation in the cycle after
the word is taken, if the core is idle, with the pending configuration made active;
otherwise the command is dropped and ``command_dropped`` is set. A dump with
``dump_length`` 0 ends at once and sends nothing.

4.3 Status word
---------------

The status word loaded at an update is given in the next table. Bits 63:2 are the core's
snapshot taken at the acknowledge of the most recent completed handshake (all zero before
the first one, and after a ring reset).

=======  ==================  ===============================================================
Bits     Field               Meaning
=======  ==================  ===============================================================
0        update_taken        1: this update was taken; 0: an earlier request was pending
1        core_in_reset       1: the core reset synchronizer's output, through two ``ring_clk``
                             stages, is asserted at the update
4:2      state               0 idle, 1 capture, 2 load, 3 search, 4 replay, 5 dump
5        command_dropped     a command was dropped since the previous snapshot
10:6     list_valid          valid entries in the peak list, 0 to 16
26:11    search_count        searches completed since the core reset, modulo 2^16
31:27    reserved            0
63:32    timestamp           timestamp of the most recent capture
=======  ==================  ===============================================================

5 Host out stream
=================

5.1 Dump words
--------------

=======  ===================================================
Bits     Field
=======  ===================================================
38:0     capture word
39       0
54:40    word address
63:55    0 (type 0x00)
=======  ===================================================

``tlast`` is set on the last word of a dump.

5.2 Result records
------------------

A search gives one search record word, then one record of four words for each replayed
candidate, in list order. Bits 63:56 hold the type; bits not named are 0. ``tlast`` is set
on the last word of the search's results (the search record when no candidate follows).

=====  ======  ===========  =======================================================
Type   Word    Bits         Field
=====  ======  ===========  =======================================================
0x01   search  55:51        candidates that follow, 0 to 16
               47:32        search cycle count (specification, section 7.3)
               31:0         capture timestamp
0x10   cand 0  55:52        list position of the candidate, 0 to 15
               51:50        root ``N_ID_2``
               45:32        lag ``L``, 0 to 9,599 (first half-frame)
               23:0         metric
0x11   cand 1  55           SSS decision valid
               54           half-frame: 0 when the PSS at ``L + 9600`` is in subframe 0, 1 in subframe 5
               53:48        SSS metric, 0 to 62
               40:32        cell identity ``3 N_ID_1 + N_ID_2``
               23:16        ``N_ID_1``
0x12   cand 2  15:0         CFO phase ``phi`` over 64 samples, 2^16 units per turn
0x13   cand 3  55:48        first path bin, 0 to 84
               47:40        peak bin, 0 to 84
               31:0         peak value
=====  ======  ===========  =======================================================

When the SSS decision is not valid, the CRS steps are skipped and word 3 holds only its
type. Bin ``t`` is a path at ``t - 8`` samples of 3.84 Msps from the PSS timing ``L``.
Word 2 holds the estimate ``phi`` from the PSS segments, which an echo can bias by up to
about 11 kHz (specification, section 10). The delay profile of word 3 is measured with the SSS decision's corrected phase
(specification, section 13), which the record does not carry.

5.3 Record timing
-----------------

The cycles in which a search's results leave are exact. They count from the cycle in which
the search record is written into the 16-word host out FIFO, at the end of the search.
That write is made 29,202 cycles after the cycle in which the search starts (specification,
section 4), which for a search after a capture or a load is the second cycle after the beat
that ends it. It is made later only when the FIFO is full at the end of the search.
When the FIFO holds no word then, as it does unless words of an earlier dump or search
still wait in it, the search record is offered from the next cycle, whatever
``m_axis_host_tready`` does. Replay windows never stall, so back-pressure moves a
candidate only where its record waits for FIFO space.

Each candidate takes ``R`` cycles, from the write of the previous record's last word (the
search record, for candidate 0) to the write of its own first word. ``R`` depends only on
the last SSS decision and the root, which its record carries (word 1 bit 55, word 0 bits
51:50), and not on the candidate count, the position, the earlier SSS trials or the data
otherwise.

=============================  =======  ==================================================
Candidate                      ``R``    Steps (specification, section 9)
=============================  =======  ==================================================
SSS decision not valid         5,538    CFO window and estimate; six SSS trials, each
                                        the PSS and SSS windows, their flush and an SSS
                                        decision (883 cycles a trial)
SSS decision valid, root 0, 1  7,323    as above, then CRS windows and their flush, the
                                        tones of both ports through the inverse FFT and
                                        their flush, and the profile search
SSS decision valid, root 2     7,325    as above; the tone readout starts two cycles
                                        later, because the last output of CRS symbol 4,
                                        bin 255 (``k = 35``), is then a pilot still on its
                                        way into its tone buffer
=============================  =======  ==================================================

A record's four words are written in four consecutive cycles. The sequencer looks for
space two cycles before the write: if fewer than four FIFO words are free in cycle
``t - 2``, where ``t`` is the cycle that ``R`` gives, the record is written two cycles
after the first later cycle in which four are free. The search record follows the same
rule with one free word, where ``t`` is the cycle of its write given above. From a FIFO
full of words held by ``m_axis_host_tready`` low, it is written three cycles after the
first of them leaves, and every later record follows from that write. A word is held from
the cycle after its write through the cycle in which it leaves. The next candidate's ``R``
counts from the record's actual last write, so each cycle of such a wait moves every later
record by one cycle.

The FIFO passes on every word, a dump word too, by one rule. A word is offered from the
cycle after its write, or from two cycles after it if the word ahead of it leaves in the
cycle of its write, or from the cycle after the word ahead leaves if that is later still.
It leaves in the first cycle from then on in which ``m_axis_host_tready`` is high.

With ``m_axis_host_tready`` held high no record waits, and the results leave in the cycles
of the next table, counted from the cycle in which the search record leaves.

=================================  ==================================================
Word                               Cycle
=================================  ==================================================
search record                      0
word 0 of candidate 0              ``R`` of candidate 0
word 0 of candidate ``i > 0``      that of candidate ``i - 1``, plus 3, plus ``R`` of
                                   candidate ``i``
words 1, 2 and 3 of a candidate    its word 0, plus 2, 3 and 4
=================================  ==================================================

Word 1 is written in the cycle in which word 0 leaves, which gives the gap after word 0.
For example, word 0 of candidate 0 with a valid decision of root 0 leaves 7,323 cycles
after the search record, and word 0 of a next candidate without a valid decision 5,541
cycles after that. A core reset ends the replay and empties the FIFO.

6 Requests that meet
====================

The next table gives the outcome wherever two requests can meet on one address or
resource.

=============================================  ===================================================
Case                                           Outcome
=============================================  ===================================================
a command while an operation runs              dropped, ``command_dropped`` set; a load during a
                                               capture, a dump during a search alike
a configuration while an operation runs        held as pending, made active at the next start
host in beats outside a load                   not accepted (``tready`` low)
front-end beats outside a capture              accepted, counted, discarded
a ring update while a request is pending       not taken; status bit 0 is 0
a read and a write to one macro address        the model returns the old word; the design never
in one cycle                                   does it (one operation at a time; the FFT delay
                                               stages read one address ahead)
host out back-pressure during a dump           reads wait for FIFO space, no word is lost
host out back-pressure during replay           a record waits for four free FIFO words between
                                               candidates; replay windows never stall (5.3)
core reset during an operation                 the operation ends, the FIFO empties, the banks
                                               keep their words
ring reset during an operation                 the operation continues; a pending request is
                                               withdrawn, unless the core saw it before the
                                               ring reset reached the core, in which case it is
                                               taken once with the held word unchanged
=============================================  ===================================================

7 Scan
======

In test, ``scan_mode`` is held high, which bypasses the core reset synchronizer so that
``rst_n`` drives the reset directly. Chains 0 to 15 shift on ``clk`` and chain 16 on
``ring_clk``, both at the shift clock of 100 MHz, while ``scan_en`` is high. ``scan_en``
is also the test enable of every clock gate. The chains and their lengths are given in the
specification (section 22). The tester changes ``rst_n`` only between patterns.

The next table gives the test inputs in each phase.

==========  ===========  =========  ==============================================
Phase       scan_mode    scan_en    Clocks
==========  ===========  =========  ==============================================
shift       1            1          ``clk`` and ``ring_clk`` at 100 MHz
capture     1            0          the pulses of the pattern
functional  0            0          ``clk`` at 1.0 GHz, ``ring_clk`` at 50 MHz
==========  ===========  =========  ==============================================

``scan_en`` is launched by a rising edge of ``clk``, at most 10 ps after it, and neither
``clk`` nor ``ring_clk`` may rise again until ten core periods (10 ns) after that edge. It
therefore changes only in a shift cycle, never beside a capture pulse that is shorter than
a shift cycle. The layout constraints rest on this rule: they time ``scan_en`` to the scan
flops and clock gates on ``clk`` with a multicycle path of ten core periods for setup, and
hold at the launching edge. The scan shift simulation checks the rule at every change of
``scan_en``.
