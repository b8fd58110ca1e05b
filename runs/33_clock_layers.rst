Run 33: global route with clock nets on M6 and M7
=================================================

This run tries the clock-layer change of ``runs/32_route.rst`` (section "Clock nets on M6 and M7")
as a flow stage: ``set groute_clock_layers M6-M7`` in ``flow/config.tcl``, applied by
``set_routing_layers -clock`` in the global-route, shift, detailed-route and final stages (commit
a184437 on a branch, on main as e5896ec). The tree stage is unchanged, so the stages up to the tree
were copied from the run 31 build folder, whose content stamps matched, and ``make groute`` started
from the run 31 tree database on 2026-12-26 at 21:07, on 8 threads, beside the detailed route of
run 32.

Global route
------------

The global route itself took 2 min 15 s: no overflow, 1.605 m of wire (run 32: 1.602 m), M7 at 6.0%
use. The stage wrote its database at 22:38, after 1 h 31 min. Setup at SS through the stage:

.. code-block:: text

   after the global route           -54.2 ps
   after repair_design              -44.9 ps
   after the first setup repair     -11.7 ps
   after the second setup repair    +29.4 ps
   hold repair: 327 endpoints, 357 buffers
   after the hold repair            -64.7 ps (TNS -128.2 ps)
   last slew repair: 1,131 buffers
   global route ss: setup +21.6 ps, hold +21.3 ps
   global route ff: hold +4.1 ps
   Design area 34658 um^2

Against run 32 (clock nets on M4 to M7, same tree and settings), the stage starts 10.8 ps better at
SS, ends 13.2 ps better (+21.6 against +8.4 ps), and needs about half the hold buffers (357 against
680) for about the same hold at FF (+4.1 against +3.4 ps). That fits the narrower arrival spread
measured in run 32's analysis of the same tree (396 against 546 endpoints below 0 ps of hold at FF
on M6 and M7 against M4 to M7), but the hold paths of the two runs were not compared one by one.

The hold repair took setup at SS from +29.4 to -64.7 ps, and the last slew repair restored it. The
paths of that intermediate state were not read, so why hold buffers cost 94 ps of setup there is
not known; the same step cost nothing in run 32. It stays open as a weakness.

The stage printed "not ready for detailed routing" on two slew pins over its repair target by up to
3.3 ps (``_218262_/A`` at 323.3 ps and ``u_merge_ctrl`` ``b_data[245]/D`` at 322.9 ps against
320 ps) and the fanout miss of run 32 (``load_slew4129/Y``, 66 loads against 32). Both pins are
within 1% of the limit, so detailed routing was started anyway.

The shift session found 22 hold endpoints and inserted 24 buffers (run 32: 68 and 72), leaving hold
at +14.2 / +10.1 ps at SS / FF.

Detailed route
--------------

``make final`` and ``make gds`` started at 22:43. The machine was restarted at about 22:50, which
ended the route and removed the build folder. The change was taken onto main and is built in full
in the next run.

Not run
-------

Detailed route, final stage, GDS, the sign-off command and every own check.
