r14: release 1.2, first ECO layouts and a first sign-off of the ECO
==================================================================

The ECO stage was built up on release 1.1's routed database, rebuilt from the
frozen sources at the start of the work (``6_final.def`` equal to release
1.1's, md5 6dabcb91). Each layout below went from the patch to the final
database with ``make eco-layout`` in about five minutes on 4 threads. The
patched RTL synthesizes to 56,005 cells against release 1.1's 55,189, so the
new netlist differs from the old one far beyond the change, and only the cut
cones can be taken from it.

How the limit operand was cut
-----------------------------

The first patched RTL forced the limit to 0 after the limit mux. Synthesis
merged the mux and the new gate into one gate per bit, so no net of the new
netlist had the old limit's function, and the cut at matched nets went back
through the compare. The patch then copied the whole mux and compare, which is
the fault that review finding E3 describes:

================================ =============== ================= =================
patch                            cells added     cells removed     start pins moved
================================ =============== ================= =================
limit forced after the mux,      75              52                1
cone copied to matched nets
operands kept, cut where the     45              6                 70
change enters (simulation only)
operands kept, cut proved        50              12                65
(the CTRL readback built anew)
================================ =============== ================= =================

With the two gated operands kept as nets (``limit_captured`` and
``limit_hold``), the patch finds the lowest nets that carry the change, and
each has a start net of the same function with the new registers at 0: the
held-cost flops' outputs and the captured flag. Only those nets' loads inside
the changed cones move to the 21 new gates, and release 1.1's limit mux and
compare stay as placed. The edge-12 compare went from 40.2 ps to 39.6 ps of
setup slack at SS (the flow's extraction), the worst ``clk`` path from
17.2 ps to 17.1 ps, and the worst hold stayed at 8.2 ps.

Start cells that moved
----------------------

In the first stage runs the router's repair moved 964 start cells by a site
or two while it placed its buffers, although every start cell was marked
don't-touch. Locking every start cell, fill included, for the repair and the
placement after it left them all in place: 0 moved and 0 resized in every
layout since.

First sign-off of the ECO
-------------------------

``make signoff-eco SIGNOFF_JOBS=6`` on the second row's layout (commit
8c783ab and the stage commits up to f29e7f8, in the working build). It was
stopped after 21 minutes, because these had failed::

    FAIL  equiv        5 of 6 items passed
            fail outputs: 1 of 720 outputs differ from the synthesised netlist: ahb_hrdata[1]
    FAIL  electrical   6 of 13 items passed
            fail slew/func/SS: 14 pins over; worst u_pixel_in.slice_pattern_off$_DFFE_PP_/SE 0.4615 ns (at most 0.32)
            fail port_buffers: 2 ports meet logic with no buffer or pad between: ahb_hwdata[1], hresetn
    FAIL  rtl          4 of 6 items passed
            fail outputs: 1 of 720 outputs differ from the RTL: ahb_hrdata[1]
    PASS  frozen       7 of 7 items passed
    PASS  slack        39 of 39 items passed
    PASS  crossings    9 of 9 items passed
    PASS  lvs          7 of 7 items passed

The goals then read 59 cells added (at most 104), 6 removed (at most 12),
0 moved and 207 nets rerouted (at most 384).

Causes and fixes:

* ``ahb_hrdata[1]``: the readback's cut point had matched a start net only in
  simulation. The two differ when the register address is QSTEP's and a read
  is in its data phase, which the patterns never reached with
  ``PATTERN_OFF`` set. The patch now proves every candidate of a cut point
  (with the new registers at 0), every changed endpoint and every new
  register's input with a SAT solver. The readback's cut had no proved match,
  so its cone is built anew from matched nets: 7 start gates are removed
  instead of 1.
* Slew on the new flops' scan enable: each new flop had taken the scan enable
  net of the chain flop after it. ``slice_pattern_off`` joined a chain whose
  nearest link was 269 um away, and that net's slew rose on 14 pins. The new
  flops now take the nearest net of the scan_en tree (0 slew misses in the
  next layout's final report).
* Port buffers: the patch had taken the input port nets themselves for two
  matched inputs. Input port nets are never taken now, only the nets behind
  their buffers.

The patch's own check was seen to fail on a bad input: with one NAND2 of the
start netlist swapped for a NOR2, it reported ``2 endpoints of the patched
start netlist differ from the patched synthesis`` (the CTRL enable register
and ``ahb_hrdata[0]``) and exited 1.

Not checked in this run: it was stopped before gate simulation, DRC, IR drop
and the record.
