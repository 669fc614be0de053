Runs
====

Each row is one run in one mode. Slack and hold are in ps at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and the specification's uncertainty. Synthesis slack is the layout estimate
that synthesis aims at. Placed timing uses wires estimated from placement and ideal clocks,
since no clock tree is built yet. Area is standard-cell area after synthesis and design area
(cells and macros) after placement. Overflow and the DRC count need a routed design and are
not measured yet.

=========  ===============  =====  ========  ========  ======  ========  =====  ========
Run        Stage            Mode   WNS       TNS       Hold    Overflow  DRC    Area um2
=========  ===============  =====  ========  ========  ======  ========  =====  ========
synth-1    synthesis        func   -1.0      n/a       n/a     n/a       n/a    8,404
synth-2    synthesis        func   +8.0      0         n/a     n/a       n/a    8,474
place-1    detailed place   func   met       0         +8.0    n/a       n/a    16,049
place-1    detailed place   shift  -3633.3   -14129.3  -1.2    n/a       n/a    16,049
place-2    detailed place   func   +38.3     0         +7.4    n/a       n/a    16,107
place-2    detailed place   shift  +839.4    0         -6.3    n/a       n/a    16,107
place-3    detailed place   func   +39.1     0         +9.3    n/a       n/a    16,164
place-3    detailed place   shift  +827.3    0         +9.3    n/a       n/a    16,164
=========  ===============  =====  ========  ========  ======  ========  =====  ========

The placed rows come from ``make timing``. place-1 kept only its worst negative slack, so its
functional setup slack is known to be non-negative but not its value. place-3 is the placement
of synth-2.

Records
-------

- ``synth-1.rst``: first synthesis at ``LANES = 16``, the port-path estimate (synth-2) and the
  choice of ``LANES``.
- place-1 failed in shift mode on paths from ``rst_n`` through the bypassed synchronizer to the
  ready outputs, which the 1000 ps bound on the reset input could not meet under a 4000 ps output
  delay. The shift constraints now hold both resets inactive, as the tester does while it
  shifts, and place-2 meets setup in both modes.
