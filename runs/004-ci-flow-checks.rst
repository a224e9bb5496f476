Run 004: CI checks through placement
====================================

``make ci-flow`` runs synthesis through global placement and then fails on
an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply pin. Before this run the constraints were
checked in func mode only, and the check failed on the real design on seven
endpoints that are in fact bounded.

Cause and fix
-------------

The timer's check_setup listed, in func and capture::

  req_clk_out
  u_core.u_obj_receiver.rise_half[2]$_DFF_N_/SCD
  u_core.u_slot_table.match_slot[2]$_DFFE_PN0P_/SCD
  ... (four more chain heads)

``req_clk_out`` is the source of the generated clock of the same name, and
the request bus is timed against it. The chain heads' scan inputs are
reached only from ``scan_in``, which has no input delay in these modes, so
its arrival is unclocked and check_setup ignores the ``set_max_delay`` on
it, although the timer checks that path (slack +4.0 to +6.5 ns). The check
now counts only endpoints that no check bounds, and lists the other two
kinds with their reason in ``3_place.<mode>.checks.unconstrained.rpt``. It
runs on the placed database once per mode (func, capture, shift), and the
timer's "not found" and "does nothing" warnings in those logs fail CI.

Each check against a bad input
------------------------------

Every bad input was a scratch copy of the project; the real design passes
all four.

================================================  ==========================================================
Bad input                                         What CI printed
================================================  ==========================================================
shift SDC with ``u_core.u_occ_req.u_merg/A``      ``[WARNING STA-0363] pin 'u_core.u_occ_req.u_merg/A' not found``
func SDC without the output delay of spi_miso     ``unconstrained_endpoints 1 spi_miso``
packet FIFO placed R90 in the floorplan            ``illegal_macros 1 u_core.u_pkt_fifo.u_memory.u_macro``
grid script without the ``VDDARRAY!`` connection   ``unconnected_supply_pins 8 ...u_macro/VDDARRAY!``
================================================  ==========================================================

Early run
---------

``make early`` on ``3_place.def`` gave SIGNOFF PARTIAL with lock and
placement not applicable and no failure::

  PASS  constrained  26 of 26 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          36 of 36 items passed

The sign-off configuration now lists the pad and bond-pad LEFs beside the
tech and cell LEFs, which its layout export needs. Only a whole run reads
them, so that part was not exercised here.

Not checked: hold before the clock tree, and whether an exception matches a
path (the early run's ``exceptions`` covers that).
