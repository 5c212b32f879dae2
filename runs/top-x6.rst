top-x6: where the added cells and the clock latency of release 1.1 come from
==========================================================================

We rebuilt both revisions of commit e63b3fc (release 1.1) in an empty build
folder, layouts only, on 2026-12-24. The base top placed exactly the cells of
release-r5 (13,396 added buffers, setup +37.3 ps and hold +5.2 ps in the
flow). The figures below come from that layout, read in the layout tool with
its extracted parasitics at SS and FF, before any change.

Added cells by class
--------------------

``scripts/added_cells.py`` on ``6_final.def``:

.. code-block:: text

   class                      total  clock  hold  port buffer  design repair  setup repair  scan
   inside the strip            5221      0  1236            0             49          3936     0
   ports ing*                  2690      0  1600         1003              0            87     0
   ports scan*                  879      0     0           10             15           853     1
   crossbar buses, 4 slices    1582      0     0            0            973           609     0
   exponent tables              660      0     0            0              0           660     0
   egress of the 4 slices      1250      0     0          644            313           293     0
   clock and core_clk port      558    558     0            0              0             0     0
   other                        556     18     0           40            251           247     0
   all                        13396    576  2836         1697           1601          6685     1

Hold cells on the ingress inputs
--------------------------------

Each ingress bit runs from its pin through the port buffer to its capture
register. The budget's minimum delay of 0 counts from the clock arrival at
the register nearest the mean, taken early, and the capture register's clock
is taken late, so the derates on about 245 ps of insertion at FF, the 10 ps
uncertainty and the register's hold time ask for about 40 ps on the way. A
buffer gives about 20 ps there and the smallest delay cell 24 to 40 ps, so
each of the 1,000 bits took a port buffer and one or two hold cells. After
padding the paths met hold by 14 to 54 ps at FF, median 30 ps, so most were
padded well past their need.

.. code-block:: text

   Startpoint: ing1_data[108] (input port clocked by core_clk), corner fast
    230.9 ^ u_ingress1.entry_data[4][6]$_DFFE_PP_/CLK   (reference register, early)
    231.6 v ing1_data[108] (in)
     32.2  263.9 v input12518/Y (HB2xp67_ASAP7_75t_R)
     30.7  294.6 v hold18314/Y (HB2xp67_ASAP7_75t_R)
     13.2  307.7 v hold20249/Y (BUFx2_ASAP7_75t_R)
    257.5 ^ u_ingress1.capture_data[108]$_DFF_P_/CLK    (late)
     10.0  267.5   clock uncertainty
      4.2  271.7   library hold time
           36.1   slack (MET)

Hold cells inside the strip
---------------------------

All but 12 of the 1,236 pad scan shift paths, from one flop's QN to the next
flop's SI: 486 into the ingress entries, 161 into the crossbar's data, 160
into the ingress capture registers and the rest spread over the exponent
unit and the slot manager. The stitch orders the flops by place alone, so a
shift path often runs from a free register to one behind two clock gates, or
between two gated branches. Their clocks then differ by 30 to 40 ps, more
than the clock-to-output of about 45 ps at FF leaves after the uncertainty
and the hold time, or within the tree stage's 5 ps margin.

.. code-block:: text

   Startpoint: u_regs.cfg_read[3]$_DFF_P_, corner fast
    228.5 ^ u_regs.cfg_read[3]$_DFF_P_/CLK            (free branch)
     45.0  273.5 v u_regs.cfg_read[3]$_DFF_P_/QN
     18.2  291.7 v hold18462/Y (BUFx2_ASAP7_75t_R)
    265.4 ^ u_ingress1.entry_data[2][243]$_DFFE_PP_/CLK (behind u_gate_ingress and clockgate$_543)
     10.0  275.4   clock uncertainty
    -14.0  261.4   clock reconvergence pessimism
      9.5  270.8   library hold time
           20.9   slack (MET), +2.7 ps without the hold cell

Setup repair buffers
--------------------

The placement stage's repair started from a worst slack of -574 ps
(``egr1_data[102]``) on the synthesized netlist and, as the layout tool
notes, sized and buffered all cells together, most of them on paths that
met. At the routed layout the worst setup slack through these buffers is
large: median 196 ps for the 1,669 that end at the crossbar, 659 ps for the
929 at the ingress entries, 176 ps for the 787 at the slot manager, 430 ps
for the 786 at the slices' pins and 108 ps for the 646 at the exponent
tables. The ingress ones are typical: each capture register drives the six
entries of its bit, about 35 um away, through the inverter that synthesis put
behind its QN and one repair buffer, with 659 ps to spare. The 853 on the scan
ports are the buffer tree of ``scan_en``, which reaches every scan flop.

Clock latency
-------------

Arrivals without the derates, midway between rise and fall, and the routed
wire of each branch. The strip's registers take the slices' registers'
latency, since the crossbar and the egress paths run between them.

.. code-block:: text

   point                        SS (ps)  FF (ps)  wire
   west buffer, from the pin       33.8     17.9  113 um
   channel corner                  81.7     50.2   58 um
   hub                            124.0     75.2  172 um
   tap south                      178.1    110.4  116 um
   leaf of u_slice0               213.3    132.7    1 um
   root gate of u_slice0          241.8    147.0    3 um
   u_slice0 clock pin             242.1    147.5
   strip root                     182.7    114.0  113 um
   strip registers, mean          405.4    247.0  6 to 8 cells below the root

Of the 405 ps at SS, the trunk to the hub takes 124 ps over 340 um of wire,
the branch to the strip's root 59 ps, and the tree below it 223 ps in six to
eight levels. The slices' registers sit about 174 ps behind their clock pin
(the slice's model), at about 416 ps, and the strip's tree is built to meet
them.
