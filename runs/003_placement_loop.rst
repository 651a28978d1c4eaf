=========================================
Run 003: placement after the control fixes
=========================================

Placement at commit ``99d03ba`` (bank writes registered centrally, third reset stage).

=======================  ==============  ==============
Figure                   Run 002         Run 003
=======================  ==============  ==============
WNS at SS                -137.0 ps       -89.3 ps
TNS at SS                -14,881 ps      -5,265 ps
peak list loop slack     +104.0 ps       +16.5 ps
placed cells                             85,938
cell area                                13,980 um2
core area                                90,207 um2
=======================  ==============  ==============

The capture and reset paths no longer fail. Failing endpoints by unit, with the worst slack:

.. code-block:: text

   u_sss                24  worst    -89.3
   u_derotator          36  worst    -76.0
   u_correlator         39  worst    -62.4
   u_fft                66  worst    -47.0
   u_crs                68  worst    -45.9
   u_cfo                 8  worst    -44.6
   u_halfband            4  worst    -16.4
   u_capture             2  worst     -1.7

The loop slack fell from +104 to +16.5 ps between two syntheses of the same peak list RTL.
Its path ran from ``lag_q[4]`` through the ``u_match_4`` window compare, built as a ripple
of five OA222 cells (about 330 ps), then the first-match chain and the insertion select
with a fanout of 41:

.. code-block:: text

   123.89  123.89 ^ u_peak_list.lag_q[4][0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    38.05  337.79 ^ u_peak_list.u_match_4/_074_/Y (OA222x2_ASAP7_75t_L)
    ...
    26.63  537.67 ^ u_peak_list.u_match_4/_087_/Y (MAJx2_ASAP7_75t_L)
    69.59  775.88 v _146882_/Y (OR3x4_ASAP7_75t_SL)
    69.51  915.76 ^ _148439_/Y (AO332x1_ASAP7_75t_R)
    16.54   slack (MET)

A loop whose slack depends on how synthesis happens to build a compare cannot carry the
ECO's extra gate level (the plan asks for 60 ps after routing). The window tests were
therefore moved out of the loop (commit ``305bdd6``, specification 8.2): each entry's test
against the next metric's window is made one cycle ahead and registered, and the update
reads only registered match bits. The unit bench matches the model on every cycle of all
ten peak list cases after the change, and fails as before on the ECO rule's cases.

The datapath paths are single-stage products and long adder chains; they are being
pipelined unit by unit.
