Run 023: the kit's extra DRC rules on the release 2.1 GDS
=========================================================

Sign-off leaves the kit's extra DRC rules out of a release over 10,000
cells, and no GDS of this chip had been checked against them. This run is
sign-off's drc check with those rules turned on, once, on the release 2.1
GDS of run 022 (``make slots-extra-drc``). The target copies the level's
configuration into the build folder with ``extra_rules = true``, the one
setting that differs, and runs ``--only drc`` into its own output folder.
The GDS is the one that ``make slots`` made from the ECO stage's DEF; a
second run of the stage gives a byte-identical DEF, and the fill report's
counts are equal.

The check took 40 minutes::

  FAIL  drc          3 of 4 items passed, 2387 s
          fail rule/GFil.j: 23832 of 'Min. GatPoly:filler extension over Activ:filler (end cap) = 0.18'
          note: not counted: 939 markers inside black boxes, where a bond pad meets its I/O cell
                (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

Every other deck of the extra set (front end, back end, wells, density and
the five further parts) found nothing.

GFil.j
------

All 23,832 markers lie where a GatPoly filler bar overlaps an Activ filler
square, 4,070 of them inside the core and the rest in the fill ring between
core and pads. None lies in the box of the ECO's wires (x 1,080 to 1,700 um,
y 1,470 to 1,600 um). At the first marker, (1401.70, 2470.00)::

  Activ filler    (1400.0, 2470.0) to (1403.4, 2473.4)
  GatPoly filler  (1399.2, 2470.0) to (1404.2, 2471.4)
  GatPoly filler  (1399.2, 2472.5) to (1404.2, 2473.9)

``flow/padma_rrc/fill.py`` puts 3.4 um Activ squares on a 5 um grid and
5.0 x 1.4 um GatPoly bars on a 10 x 2.5 um grid, offset by 0.8 um in x so
that a bar crossing a square extends 0.8 um beyond it at both ends. In y,
however, two bars fall on each 5 um row of squares: one starts on the
square's lower edge and one crosses its upper edge. The rule wants GatPoly
to extend 0.18 um beyond Activ wherever it lies on it, so both bars break
it. The fill report of release 2.1 gives the same Activ and GatPoly counts
as release 2.0's (51,286 and 50,147), and release 1.x uses the same fill
script, so every GDS of this chip holds the fault.

Activ and GatPoly are base layers, and release 2.1 is metal-only, so the
fault cannot be mended in this release. It is listed for the next base-layer
revision, whose fill would put one 1.4 um bar inside each square's 3.4 um
span, or keep the bars 1.1 um clear of the squares.

Pad.fR
------

The 939 Pad.fR markers are the kit's recommended minimum exit length of
7.0 um for metal leaving a bond pad, one on each layer at each of the 79
bond pads where it meets its I/O cell, and 435 more on Metal2 and 30 on
TopMetal2 along the same edges. They lie inside the kit's pad and bond-pad
cells, which sign-off reads as black boxes, and are not counted. They are
the same in every release, and far from the ECO.

Nothing of the ECO's wiring breaks an extra rule, so release 2.1 needs no
metal fix from this run.
