================================================
timer-1: router timing against OpenSTA at ports
================================================

The rel-5 timing models, written by the router, read ``up_data[83]`` hold 11.1 ps worse than the
flat block in OpenSTA at SS, and the flow's final timing of output ports reads 12 to 24 ps worse
than sign-off. Both timers were run on the rel-5 hand-off netlist, its SPEF (``9_eco.spef``) and
``constraints/func.sdc`` with the built-tree flag, one SS session each. The router was run on the
Verilog netlist and also on ``9_eco.odb`` through ``read_routed_timing``, and both gave the same
slacks, so neither the netlist source nor the order of ``read_sdc`` and ``read_spef`` matters.

Input hold at up_data[83]
-------------------------

Each arc of the hold path in both timers, in ps (SS, early, derated):

============================================  =======  =======
Arc                                           OpenSTA  Router
============================================  =======  =======
Reference register, early clock arrival       243.181  243.563
Port, driving cell ``BUFx2`` (port and wire)  1.572    1.572
``input547`` BUFx2 A to Y, fall               30.608   30.586
Wire to ``_069634_``                          3.890    3.889
``_069634_`` INVx1, rise                      15.312   15.298
``_097961_`` OA332x1 A2 to Y, rise            34.058   23.277
``_097962_`` INVx1, fall                      14.566   14.355
``hold7712`` HB1xp67, fall                    23.095   23.000
Data arrival                                  367.048  356.305
Capture clock, late                           283.371  283.281
Uncertainty and library hold                  18.483   18.494
Slack                                         65.195   54.530
============================================  =======  =======

The four short wires after ``_069634_`` add 0.77 ps in both timers and are left out.

Everything before the OA332 agrees. The port slew is 9.03 ps in both. Both timers find the port
net in the SPEF by its bus name, with 0.243 fF of wire and 0.380 to 0.520 fF of pin, so 0.624 fF
on the falling edge. Neither falls back to an estimate: both list the same 341 drivers without
parasitics, which are 13 APB inputs and 328 adder outputs that drive no load. The two timers pick
different reference registers for the mean clock arrival, since each picks by its own arrivals,
and this moves the budget by 0.4 ps.

``_097961_`` has A2 and A3 on the same net. By default the router times two inputs of a gate that
carry one net as switching together, which takes 11.3 ps (before derate) off this rising arc for
hold and adds 4.5 ps to the falling arc for setup. OpenSTA times each arc alone, as the library
was characterized, and so does sign-off. This is the router's own default, not a setting of the
project. With that option off, the router gives 65.636 ps on this path. Timed port by port with
``scripts/port_timing.tcl`` in both timers, every input port then agrees with OpenSTA within
0.6 ps, where before 61 inputs differed by more than 1 ps in hold. The router's lines are in
``tools/logs/timer-1.txt``.

Output ports
------------

The output ports have a second cause, which the joint-input option does not move. The setup
path to ``dn_valid`` at SS:

=============================================  ==================  ==================
Step                                           OpenSTA             Router
=============================================  ==================  ==================
Data arrival                                   570.863             570.026
Reference pin arrival taken                    280.354 (late)      243.562 (early)
Reconvergence credit                           0                   12.306
Required (period, uncertainty, 550 ps budget)  700.354             675.868
Slack                                          129.492             105.842
=============================================  ==================  ==================

Sign-off gives 129.8 ps for this port. The constraints count each budget from a reference
register with ``-reference_pin``. OpenSTA counts a ``-max`` output delay from the reference pin's
late arrival and a ``-min`` one from its early arrival, with no reconvergence credit. The router
treats the reference pin as a capture clock: the early arrival for setup and the late one for
hold, with credit for the tree that it shares with the launching register. An output path so
loses the spread of the reference arrival (36 to 37 ps on ``clk`` at SS) less the credit. This comes
to 19.4 to 24.5 ps on the 283 ``clk`` outputs, in setup and hold alike, and 0.5 to 4.8 ps on the
34 APB outputs. With the hand-off constraints, whose budgets are plain delays, the router reads
``dn_valid`` 130.3 / 223.7 ps and ``evt_valid`` 220.5 / 184.1 ps (setup / hold), within 1 ps of
OpenSTA. The models hold no output delay, so this cause does not reach them.

Fix
---

The models are now written with the router's joint-input timing off. That option is a command of
the router's own, so it stands in ``tools/model_timer.tcl``, which ``scripts/write_timing_model.tcl``
sources through ``MODEL_TIMER_SETUP`` before it reads its constraints. The flow's own stages keep
the router's default. On these gates it is the more pessimistic reading in setup and in hold, so
the flow repairs to the tighter of the two, and sign-off, which times each input alone, finds at
least as much slack. The output-port difference is left as it is for the same reason: the flow
reads those paths 19 to 25 ps worse than sign-off, never better, and the hand-off constraints
give plain delays, which both timers read alike.

OpenSTA's own ``write_timing_model``, in a plain sta session on the hand-off netlist and SPEF, was
also tried. The script is not kept. OpenSTA 3.1.0 writes
the same model with and without ``set_timing_derate``, gives setup and hold as single values
without slew tables, and one clock-to-output arc for both early and late paths. Hold through its
models reads 4 to 34 ps too good, and ``scripts/model_insertion.py`` stops on its clock pins,
which have no rise and fall capacitance. It is not fit to write the hand-off models.

Results
-------

Model minus flat block, worst slack of each group in ps (setup / hold), from the
``handoff-model`` recipe run on models in a scratch folder against the rel-5 flat port timing:

==========  ============  ============  ============  =============  =============  =============  ============  ============  ============
Group       Released SS   Released TT   Released FF   OpenSTA SS     OpenSTA TT     OpenSTA FF     Fixed SS      Fixed TT      Fixed FF
==========  ============  ============  ============  =============  =============  =============  ============  ============  ============
upstream    -0.3 / -1.4   -1.3 / -0.0   -0.4 / +0.0   +33.1 / +19.3  +24.7 / +14.5  +19.5 / +11.7  -0.3 / +0.1   -0.5 / -0.0   -0.4 / +0.0
downstream  -1.7 / -5.8   -2.9 / -3.3   -3.0 / -2.7   +20.1 / +18.7  +14.8 / +14.1  +11.9 / +11.5  -0.2 / +0.2   -0.2 / +0.2   -0.2 / +0.2
dma         -2.0 / +2.9   -2.8 / +3.2   -2.8 / +2.9   -6.1 / +14.1   +0.5 / +11.9   +5.8 / +10.8   -2.0 / +2.9   -2.8 / +3.2   -2.8 / +2.9
events      +0.7 / -0.2   +0.3 / +0.0   +0.0 / +0.0   -19.7 / +33.7  -13.5 / +23.5  -10.2 / +17.5  +0.7 / -0.2   +0.3 / +0.0   +0.0 / +0.0
apb         -0.4 / -0.2   -0.3 / -0.1   -0.2 / -0.1   -4.9 / +7.4    -5.8 / +5.1    -3.4 / +3.6    +0.0 / -0.1   +0.0 / -0.1   +0.0 / -0.1
Verdict     FAIL          FAIL          FAIL          FAIL           FAIL           FAIL           FAIL (dma)    FAIL (dma)    FAIL (dma)
==========  ============  ============  ============  =============  =============  =============  ============  ============  ============

"Fixed" is the router's own writer with the joint-input option off. It brings ``up_data[83]`` to
65.19 ps against 65.20 ps flat and downstream hold at SS within the tolerance. The check still
fails at every corner on the DMA hold, which is the lumped-load cause of ``runs/handoff-1.rst``.
The clock insertion of the fixed models is the same as that of the released ones.

Not checked
-----------

Only the SS corner and the functional mode were traced arc by arc. The TT and FF corners were
seen through the model check alone. The fixed models in the table were written by hand in a
scratch folder; the models of the release 1.1 layout are written by ``make handoff`` with the
setting (runs/ports-1.rst). Whether the ECO added hold cells because of the
router's pessimism (``hold7712`` lies on the traced path) was not examined. In the fixed models,
``up_chunk[2]`` still reads 6.8 ps better in hold than flat, while its group passes, and its cause
was not traced.
