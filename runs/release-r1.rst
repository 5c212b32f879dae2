release-r1: make signoff from a clean checkout
==============================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit 96c93fe,
with an empty build folder and nothing else on the machine but trial builds
of the flow. It rebuilt both levels from synthesis to GDS, ran the sign-off
command on the slice and then on the top, and then the own checks. It started
at 05:21 and the sign-off of the top ended at 07:52. The slice's figures went
to ``runs/signoff.csv`` with ``--record``.

.. image:: images/release-r1-top.png
   :width: 300
   :alt: the routed top with its four slices, run release-r1

``images/release-r1-slice.png`` is the slice. The top's picture shows M4 in
blue, M5 red, M6 green and M7 yellow. M7 carries the crossbar buses over the
south slices and down the central channel.

Results
-------

The slice passed every check (``SIGNOFF PASS rde_slice: 27 passed``). The top
ended ``SIGNOFF FAIL nolina_rde: 27 passed; failed: structure, ir``. The
excerpts are ``signoff/rde_slice-release-r1.txt`` and
``signoff/nolina_rde-release-r1.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - setup slack at SS, both modes (ps)
     - +30.5
     - +57.3
   * - hold slack at FF, both modes (ps)
     - +3.6
     - +3.6
   * - clock skew, port skew (ps)
     - 16.7, 5.0
     - 30.2, 12.2
   * - clock latency at SS (ps)
     - 193
     - 508
   * - placed cells without taps and fill
     - 23,818
     - 78,690 (132,894 with the four slices)
   * - utilization
     - 50.5%
     - 78.4%
   * - power at TT, workload (mW)
     - 36.7
     - 181.1, the slices included
   * - static IR drop, VDD
     - 0.26%
     - 1.81% (limit 1.5%)
   * - router violations, DRC
     - 0, 0 in 36 of 132 windows
     - 0, 0 in the sampled windows
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 99.1%
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 26 of 30, 17 of 20
   * - hold buffers at the tree
     - 475
     - 2,764

Top misses
----------

Both misses of the top, and the own flat timing check's miss, have their
cause in the layout, and both causes are mended in the commits after the run.

- ``structure``: ``fail drivers: 3 nets with drivers that can fight not
  listed: scan_out[0], scan_out[6], scan_out[7]``. When the scan stitch moved
  a scan output port to its new buffer, the net that it left kept the port's
  name in three of the nine chains. The written netlist then gave two drivers
  to ``scan_out[k]``. Commit 84acafe renames or removes that net. A structure
  run on the rebuilt top passed (7 of 7 items).
- ``ir``: ``fail drop/VDD: 1.8101 % (at most 1.5), 12.7 mV at u_slice3``.
  With the slice's run passing, the top's IR check draws each slice's
  36.74 mW through the slice's M6 pins, which top-r5 did not. The M7 stripes
  over the slices and the M8 and M9 mesh were too sparse for that current.
  Commit bdfdc0b halves their pitch. A power and IR run of the rebuilt top
  read 0.877% (VDD) and 0.777% (VSS).
- Own flat timing: ``CHECK flat_timing FAIL -46.8ps 0ps``, in mode ``func`` at
  SS, from ``u_slice3/u_state.in_tag[19]`` through the slice's scan output to
  the port ``scan_out[7]``. This is the same fault as the structure miss: in
  the netlist the port also hangs on the old chain net, so the last slice flop
  appears to drive it through seven buffers. Every other path met, the worst
  core path by +29.9 ps.

Checks of the mended layout
---------------------------

The top was rebuilt with commits bdfdc0b and 84acafe in a build folder of its
own (setup +28.2 ps and hold +6.7 ps on the flow's extraction, no routing
violation).
A run of the sign-off command on that layout, with every check but the
function checks, gatesim and DRC, passed all 21 of them
(``signoff/nolina_rde-release-r1-mended.txt``, 57 min). The own checks that
read the top's netlist then ran on its outputs, with the slice of release-r1.

.. list-table::
   :header-rows: 1

   * - figure
     - release-r1
     - mended top
   * - sign-off structure, drivers
     - 3 nets fail
     - 0 nets
   * - static IR drop, VDD and VSS
     - 1.81%, 1.61%
     - 0.88%, 0.78%
   * - setup slack at SS, hold slack at FF (ps)
     - +57.3, +3.6
     - +39.8, +5.0
   * - clock skew, port skew (ps)
     - 30.2, 12.2
     - 20.5, 5.6
   * - power at TT, workload, slices included (mW)
     - 181.1
     - 181.5
   * - own flat timing (worst slack of both modes and corners)
     - -46.8 ps
     - +3.6 ps (hold at FF, inside a slice)
   * - own skew across the hierarchy
     - 33.6 ps
     - 38.9 ps
   * - own scan shift at the top
     - chains could not be traced
     - 9 of 9 chains
   * - own idle power
     - 11.7%
     - 11.8%
   * - own IR drop of both levels
     - 2.07%
     - 1.14%
   * - own SLVT share of the top, reset from unknown state
     - 6.9%, pass
     - 7.2%, pass

Not run on the mended top: the DRC sample, gatesim on its netlist, and the
function checks, which do not depend on the layout. Its whole sign-off is the
next run.
