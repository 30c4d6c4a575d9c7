Signal routing layers
=====================

The requirement limits signal routing to Metal1 to Metal5, with only Metal5
over the SRAMs. The locked limits first stated this as ``[routing]
top_layer = "Metal5"``, which sign-off's routing check applies to ports too.
This chip's 58 signal ports are its bond pads on TopMetal2, so that item
failed on every layout and stood as the only pending row of
``signoff-freeze``::

  OPEN  routing      5 of 6 items passed, 1216 s
          fail top_layer: 58 nets above Metal5: adc_a[0] on TopMetal2 at 105.000 383.000 um, ...

The updated limits drop ``top_layer`` and keep ``top_supply_layer =
TopMetal2``. The pending row went with it, and ``signoff/pending`` is empty.

``scripts/signal_layers.py`` now measures both halves of the requirement on
the routed DEF: every signal wire on Metal1 to Metal5, and no signal shape
(wire, patch or via landing) on Metal1 to Metal4 over an SRAM's outline,
except within 0.5 um of a pin of that SRAM on the same layer, where the
router ends its wires. The SRAM outlines and pins come from the macros' LEF.

Seen to fail on a copy of the freeze DEF with one Metal3 wire added across
``bins_a0_0``::

  signal nets 44815, routed 44500, SRAMs 12, shapes ending on SRAM pins 4704
  signal net _00001_ crosses u_core.bins_a0_0.u_macro on Metal3 at (1039.90 799.90) (1400.10 800.10)
  FAIL 1 signal shapes on Metal1 to Metal4 lie over an SRAM away from its pins

On the freeze DEF and on the release layout it passes (``scripts-n4``)::

  signal nets 44558, routed 44244, SRAMs 12, shapes ending on SRAM pins 4704
  PASS signal wiring on Metal1 to Metal5 only, and only Metal5 over the SRAMs

The flow keeps signals off the SRAMs by routing blockages on Metal1 to
Metal4 over each macro apart from a 2 um strip along its pin edge
(``flow/post_pdn.tcl``), so the check confirms that plan rather than finding
new wires. It does not judge the supply layers, which sign-off's grid and
routing checks cover.
