r18: the top routes globally without overflow
==============================================

The top from r15's synthesis (RTL of commit ``f6bc3d8``) with the flow of commit
``e8de404``, rebuilt from the floorplan on 8 threads. Two changes came from r17's
congestion report:

- The alias checker's four tag macros moved to the west part of the north edge (x
  30 to 112 um). In r15, r16 and r17 the checker's logic was placed at x 40 to 95
  um wherever its tags stood, and with the tags at x 149 to 226 um their wires
  crossed the strip. The column under the first tag's pin edge (x 140 to 165 um)
  held 962 of r17's overflow of 1,872.
- Clock nets lose the tree builder's non-default rule before global routing
  (``flow/scripts/top_grt_layers.tcl``). A few root nets of gate subtrees, which
  must fit on one layer with the rule, had a usage of 200 against a capacity of 15
  to 19 in single tiles, 733 of r17's overflow.

A third change keeps the tree as it was built and balanced: tree buffers, delay
buffers and clock gates are ``dont_touch`` before the repair after the tree. In
r17 that repair had swapped 21 tree buffers above the AGU's clock gates to SLVT,
which took the gated registers 40 to 70 ps ahead of the rest.

=============================================  =============  =============
item (func, SS)                                r17            r18
=============================================  =============  =============
placed WNS before / after placement repair     -214.8 / 0     -117.2 / 0
registers' clock before balancing (min / 98%   426 / 557 /    541 / 660 /
/ max)                                         571 ps         733 ps
after balancing (min / median / max)           526 / 555 /    611 / 712 /
                                               575 ps         734 ps
setup after the tree's repair                  -133.2 ps,     -284.9 ps,
                                               288 endp.      269 endp.
hold after the tree's repair                   +9.2 ps        -54.1 ps
                                                              (13,284 buf.)
global routing overflow                        1,872 after    0 after 6
                                               20 iterations  iterations
=============================================  =============  =============

Global routing ended with no overflow after 6 of its extra iterations (1 min 56
s): M2 is 37% used, M4 39%, M6 28%.

Setup after the tree was worse, for two reasons found in the paths:

- The two worst endpoints (-284.9 and -130.7 ps) are clock gates that the tree
  builder cloned for scan lockup latches at the chains' ends, placed beside the
  latches and far from the logic of their enables (``u_bank0/ld_valid``). The
  nearest register of one original gate was 349 um from its latch.
- The register file's flops in the east column (``u_regs.u_file``) hang 140 um of
  clock wire from their tap and arrive at 733 ps, 73 ps after the 98th percentile.
  Balanced to the latest register, every register came about 100 ps later than
  in r17, the banks' feeds took 11 delay buffers, and port paths lost 5% derate
  on the extra latency at each end.

Below those, the AGU's first-group controls and ``element_low`` from the command
port fail by up to 97.9 ps. On ``cmd_vl[6]`` the input buffer is followed by two
hold buffers (112 ps), because the same net feeds the command register's short
path.

Not run
-------

Detailed routing and everything after it, since setup after the tree was not
nearly met.
