Run 041: the fixes laid out on the three lines, first sign-off tries
=====================================================================

Every line now carries the fixes of ``fixes/`` and is laid out from its own
sources: the 48-link chip (``padma_rrc``), the 64-link chip with the slot
throttle (``padma_rrc64``) and the clock-gated chip (``padma_rrc64-power``).
This run built the three layouts in the work tree, tried sign-off on the
64-link and clock-gated levels, and ran the 48-link level's own checks. It
found four faults of the set-up, each mended before run 042.

Locked sources
--------------

The fixes first went into ``rtl/`` with release 1.1's CRC change folded in,
and the 64-link chain re-based on that. The early sign-off of the
clock-gated level then failed its lock check::

  FAIL  lock         2 of 3 items passed, 0 s
          fail files: 28 of 69 locked files are missing or changed: derivative/bench.patch, ...

``rtl/``, the model, the testbench, the cases, the case generator and the
patches of ``derivative/``, ``eco/crc/`` and ``eco/slots/`` are locked.
They went back as they were, and the fixes became the patch series of
``fixes/``, which each line applies last. The 48-link sources are now a
copy in ``build/padma_rrc/src``. The built sources equal the ones of the
first try but for the bench's case path and the scoreboard's opening
comment, and the release 4.0 limits file that the lock holds was copied in.

Slew on the region banks' write data (64-link)
----------------------------------------------

::

  FAIL  electrical   25 of 28 items passed, 156 s
          fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_region_lookup.u_bank_a.u_macro/A_DIN[19] 0.6821 ns (at most 0.5952), u_core.u_region_lookup.u_bank_b.u_macro/A_DIN[19] 0.682 ns (at most 0.5952)

The net is a 650 um wire along the north edge to both region banks behind
a ``sg13g2_buf_1`` that repair had sized with 15% in hand on the flow's
nominal extraction. Sign-off extracts the slow corner with 12% more
capacitance. The clock-gated layout had met the same limit by keeping 25%
in hand (run 035), and the 64-link layout now does too
(``route_repair_margin`` in ``flow/padma_rrc64/setup.tcl``).

Scan-out crossing of the clock-gated level
------------------------------------------

::

  FAIL  crossings    11 of 12 items passed, 188 s
          fail other/u_core.*: spare_*: matches no crossing that an earlier entry has not taken

Release 3.0's layout ended a scan chain on a spare flop, and the entry for
the scan outputs named ``spare_*``. No chain of the new layout does, so
the entry now names ``u_core.*`` alone, as the 64-link level's does.

Inverter pairs in a request delay line (48-link)
------------------------------------------------

``make flow-checks`` failed on the routed 48-link chip::

  request_outputs_off_design 1 u_pad_req_data_5: _36519_ (sg13g2_inv_2), _36518_ (sg13g2_inv_2), _36517_ (sg13g2_inv_2), ...

Synthesis had put three inverter pairs between the delay cells of
``req_data[5]``'s delay line. Its log names the path from ``data_flop[5]``
to ``req_data[5]`` as the latest, against an estimate of the forwarded
clock that it calls out of reach, so it buffered that path. Keeping the
delay cells alone left the pairs in. Keeping the delay lines' nets keeps
all 144 cells in their chains on all three lines (``tools/synth.tcl``), so
every level's netlist was written anew.

Idle power
----------

``make idle-power`` on the 48-link chip failed with ``idle_power.tcl, 53
stoll``. OpenROAD's ``read_vcd`` stopped on the first window's dump, at the
r-value changes of the SRAM behavioural models' real timing stamps
(``$var real 64 ... time_a``). The windows now leave real variables out,
which carry no switching, and the check passes on the 48-link chip: 54.52
mW sustained, 2.12 mW idle, 3.88%, with 99.7% of the signal pins annotated
from the dump.

Figures
-------

=====================  ===========  ===========  ===========
layout (flow timing)   48-link      64-link      clock-gated
=====================  ===========  ===========  ===========
setup, slow            +0.359 ns    +0.429 ns    +0.425 ns
hold, fast             +0.069 ns    +0.064 ns    +0.065 ns
detailed route         0            0            0
utilization            43%          44%          45%
=====================  ===========  ===========  ===========

These are the first layouts, before the fixes above. The clock-gated
level's sign-off, which ran through with the old crossing entry, counted
25 of 30 mutants with 1 proved equivalent, and passed lvs, power, ir,
gatesim, equiv, slack and electrical. The 64-link level's sign-off was
stopped after its electrical failure, and the 48-link level's after the
flow check's.
