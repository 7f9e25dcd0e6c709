R03: clock tree and global route
================================

Commit 0ec865c flow scripts on the R02 database, ``make gds THREADS=8``, stopped in detailed
routing (R04).

The tree was built by ``flow/cts.tcl``: the SRAM clock pins are taken off before
``clock_tree_synthesis`` and hung on the nearest register leaf afterwards, the clock wire is
estimated on M5, and BUFx4 to BUFx12f buffers are allowed. Two script faults stopped the first
two attempts (``scan_domain`` used before its file was sourced, and a bracket that called a
terminal object as a command); both were fixed before this run.

::

   cts (after repair)  setup WNS -132.3 ps, TNS -890.7 ps   hold WNS 9.6 ps
   global route        setup WNS -100.5 ps, TNS -100.5 ps   hold WNS 10.1 ps
   cells 54800: LVT 12706 (23.2%) RVT 41523 (75.8%) SLVT 571 (1.0%)

Global route used 15% of the routing resources, M2 most at 37%, with no overflow on any layer
(total wire length 418 mm):

::

   M2   423257  154781  36.57%   0 / 0 / 0
   M3   665966  189527  28.46%   0 / 0 / 0
   Total 3686974 557955 15.13%   0 / 0 / 0

The single failing endpoint after global route is a scan path, not a functional one:
``scan_in[7]`` into the scan input of ``cfg_rdata[14]``, the first flop of a chain that starts
on ``clk_cfg`` registers. The crossing bound of 800 ps ignores clock latency, but the port's
input delay counts from the mean tree insertion (443 ps at SS, 168 ps of it between the clock
pin and the first tree buffer), so the 400 ps scan input delay alone used up the bound:

::

   843.17 ^ input external delay ... 901.39 data arrival, 769.13 required, -132.26 slack

The functional SDC now gives ``scan_in`` 200 ps (the scan ports are idle in that mode), which
leaves 68 ps on this path at the same tree. That change postdates this run; it is not yet
confirmed by a run.

Open from this run: the clock pin drives a root buffer about 140 um away (168 ps on the port's
wire), and the skew report shows 253 ps of setup skew between a shadow-enable register and its
clock gate. Neither fails timing here, but both are the tree's next work.
