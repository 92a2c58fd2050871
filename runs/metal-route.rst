Release 1.3: metal-only layout of the flatness floor
====================================================

Release 1.3 takes 15 spare cells of release 1.2's final layout, the 13 of the
proven patch and two spare buffers, and rewires them, with every cell, fill
included, where it stood. ``make metal-layout`` built ``build/metal/14_metal``
from ``13_spares`` and ``eco/metal_patch.tcl`` (13 cells, 2 moved loads, the
floor ahead of ``flat_value_4``) in 60 s at four threads, and ``make
metal-masks`` compared its GDS with release 1.2's in 28 s. A second clone of
the same commit, with its own build folder, wrote the same ``14_metal.def``,
``.v``, ``.gds`` and ``.odb`` by hash.

Route method
------------

The router moves neighbours and clock trunks on a routed database, whatever
their wire type or dont_touch. The stage therefore routes in a session of its
own, read from the patched DEF, in which every net but the changed ones is
special, with its wires as special wires, and splices the new wiring into the
patched DEF. The changed nets route on M2 to M4, and M5 to M9 with V4 to V8 are
held, the power grid and the clock tree among them.

=====================================================  ======
Changed nets                                           Count
=====================================================  ======
New nets of the patch and the two buffers              15
Routed again whole (no wire on M4 or above)            10
Branched from their released wires                     25
Cut back alone (spare tie nets)                        11
Cut back and branched (``_022503_``)                   1
Routed again in the rip-up pass                        2
=====================================================  ======

``_022503_`` lost its only load, the data input of ``flat_value_4[0]``, and
gained the AO22's two inputs. Its old wire runs up to M5 on its way to that
load. The cut stops at the V4 via, and the branch joins the dead end that the
cut leaves on M4, so that M5 and V4 stay as released.

The global route had no overflow. The check with the real connectivity found
three faults around the moved load's neighbours, and the rip-up pass routed
``_010686_`` (the zero flag's net, whose wires stay below M5) and the released
net ``_061402_`` again alone, with M1 allowed:

::

    Metal: 3 rule violations around the changed nets, in {237557 142895 307561 222991}
    Metal: _010686_, _061402_ to be routed again
    Metal: rip-up pass 1
    Metal: 0 rule violations around the changed nets, in {237557 142895 307561 222991}

Masks
-----

``make metal-masks`` passed on both layouts: no base layer and no held layer
differs. The second column is the layout after the V1 corner fix below.

==========  =============  ===============
Layer       First layout   After the V1 fix
==========  =============  ===============
M1          124            123
V1          122            121
M2          500            498
V2          179            179
M3          735            747
V3          291            299
M4          451            463
V4 to V8    0              0
M5 to M9    0              0
Base        0              0
==========  =============  ===============

The check was seen to fail twice on bad inputs, both made from ``14_metal.gds``
with KLayout: one M6 shape of VDD moved by 36 nm (``60/0 M6 drawing (held): 2
shapes differ, FAIL``, exit 1), and one DECAPx6 moved by 54 nm, which changed
13 base layers from the well to the boundary (exit 1).

Timing and limits
-----------------

Before routing, the stage takes each patch cell from the nearest free spare of
its master, then moves three cells to other spares of the four nearest where
that improves setup through the patch on placement estimates, and reorders the
inputs of ten gates. A patch input more than 40 um from every pin of its net
is driven through a spare BUFx3 near that net: the zero flag's register drove
a 70 um branch and missed the slew limit by 94.7 ps without it, and
``metal_floor_11``'s input from ``zero_2``'s register lay 43.9 um away.

Sign-off's figures come from ``signoff run signoff/potomac-metal.toml -j 4
--only frozen,slack --out build/signoff/metal-check`` (about 7 minutes). frozen
passed, 16 of 16, with the layer names M5 to M9 and V4 to V8, so the
configuration needs no ``except``, and slack passed, 36 of 36.

=====================  ========  ========  ========  ========  ========
Slack, ps              Release   Patch,    Patch,    Sign-off  Release
                       1.2, own  estimates own       check     1.2 sign-
                       extract.            extract.            off
=====================  ========  ========  ========  ========  ========
Setup, func, SS        +19.7     +21.6     +19.7     +31.1     +31.1
Hold, func, SS         +35.8     +34.5     +35.8     +35.7     +35.7
Setup, func, FF        +299.4    +297.6    +299.4    +298.6    +298.4
Hold, func, FF         +11.8     +12.0     +11.8     +12.2     +12.2
Setup, shift, SS       -         -         -         +4,533.7  +4,533.7
Hold, shift, SS        -         -         -         +35.7     +35.7
Setup, shift, FF       -         -         -         +4,742.8  +4,742.9
Hold, shift, FF        -         -         -         +12.2     +12.2
=====================  ========  ========  ========  ========  ========

The worst path through the patch has +123.8 ps of setup at SS on the layout's
own extraction (``metal_floor_8`` to ``metal_floor_12``), and the worst hold
through it +51.5 ps at FF.

What failed
-----------

- Branching each gaining net from one of its own pins, with its other pins
  disconnected in the routing session, left several hundred false markers
  there, and the router gave up before the real faults. A branch routed as a
  net of its own beside the held net cut them to some 60, all between a held
  net and its own branch.
- Routing a gaining net again whole on M2 and M3 took up its M4 and M5 wires.
  With the router's top layer above M3, the new wires went up to M7.
- A cut-back net that kept only the via on its driver left a minimum-area
  fault, and removing every via or short wire whose neighbours touch left opens
  on six tie nets (seen with the layout tool's wiring check). Only vias may go
  that way now.
- Three router seeds, and handing the moved loads' old vias to the new net,
  left the same end-of-line faults on the first patch. Only a rip-up pass that
  takes the hemming released net as well cleared them.
- The first patch (16 cells, the floor behind ``flat_value_4``) missed setup at
  SS by 11.1 ps in sign-off's slack check on M2 and M3, and by 1.1 ps on M2 to
  M4 after the input swaps. The floor ahead of ``flat_value_4`` replaced it.

V1 corner spacing
-----------------

The first whole sign-off run of the fix (``make metal-signoff
SIGNOFF_FLAGS=--record``) failed drc on one marker, every other check passing:

::

    rule/V1.S.2 fail 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (260.70, 205.68) in potomac; stock blocks have none

The branch of ``_022506_`` (the input of ``flat_value_4[1]``, which gained a
NOR4 input) started from its anchor pin, the driver's output, with a new V1 cut
20.1 nm corner to corner from the net's held cut on the same pin. The router's
technology LEF has no corner rule for V1, so the router's own check passed it.
Release 1.2's 244,243 V1 cuts hold no such pair, and the first fix held this one.

The finish step now lists every V1 cut of a changed net that stands closer
than 23 nm corner to corner to another (``flow/via_corners.py``). Such a branch
goes to the rip-up pass, which puts its released wiring back and branches it
again from a pin that holds neither cut. In the rebuilt layout the first pass
listed the pair, and the rip-up pass branched ``_022506_`` from another pin:

::

    via_corners: 244280 VIA12 cuts read, 2 pairs of a changed net too close corner to corner
    Metal: _010686_, _061402_, _022506_ to be routed again
    Metal: rip-up pass 1
    Metal: 72908 nets held with 1448126 shapes, 2 nets routed whole and 1 branched
    via_corners: 244278 VIA12 cuts read, 0 pairs of a changed net too close corner to corner

The drc check reads 216 of the die's 1,080 windows, and the patch's cuts lie in
more windows than those. The corner check covers every V1 cut of the changed
nets. The same rule for V2 and V3 was not seen, and the check does not cover it.

Left open: the layout tool's wiring check reports 24 dead ends on the cut-back
tie nets, short stubs where a via on a taken spare's input went. They are
neither opens nor shorts, and only the changed nets have them. A second run,
``--only electrical,routing --out build/signoff/metal-extra`` (14 minutes),
passed both: electrical 13 of 13 and routing 6 of 6. DRC, LVS, antenna and the
function checks of this layout are left to the whole sign-off run.
