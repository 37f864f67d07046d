.. ===========================================================================
.. own_checks.rst : the project's own checks and their bad inputs
.. ===========================================================================

===================================
Own checks and their failing inputs
===================================

Every check that the project writes was run once on a bad input made for
the purpose, and failed there as shown. The bad inputs were scratch copies
and are not kept.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - Bad input
     - Result
   * - tests/test_model.py
     - Model copies with ties inserted before equal sums, no stop on a zero syndrome, 17 pops, sums of 15 appended, Q candidates formed first
     - Each broke one or more tests (the last only after a test of formation order was added)
   * - scripts/banned_cells.py
     - Kit copy without the OA library
     - "21 single-drive SLVT functions, expected 39", exit 1
   * - scripts/check_banned.py
     - Netlist with NAND2xp33_ASAP7_75t_SL and DFFHQNx1_ASAP7_75t_SL
     - Both named, exit 1
   * - scripts/slvt_share.py
     - Netlist with 66.7% SLVT cells
     - Exit 1
   * - scripts/design_files.py --check
     - designs/tile.json missing RTL files
     - Exit 1
   * - Equivalence job (tools/)
     - One XNOR2 swapped for an XOR2
     - NOT-EQUIVALENT, exit 1
   * - Floorplan stage checks
     - A constraint on a missing port; 164 unconstrained endpoints; a macro off the placement grid; an unconnected supply
     - "SDC object not found"; "164 unconstrained endpoints"; "off the placement grid"; "PSM-0069", each stopping the stage
   * - scripts/check_floorplan.py
     - Placed DEF with a flipped macro, a moved lane pin and a missing hold-buffer strip
     - Three failures, exit 1
   * - eco/kit_update.py
     - Kit folder without Liberty; a second run on one folder; an output inside the installed kit; a rules file without M6 tables
     - Each refused with its reason, exit 1, nothing written
   * - scripts/scan_shift.py and its bench
     - One scan input tied to 0; one flop's scan enable tied low
     - "chain 2 stops at net ... after 887 flops"; "chain 2: 128 of 128 bits wrong"
   * - Four-state reset run
     - capture_output.sv without the reset of its request register
     - "res_request is x" from cycle 2, exit 1
   * - scripts/flat_timing.tcl
     - The unrouted array, without top parasitics
     - Setup, hold, skew and parasitics items fail, exit 1
   * - scripts/flat_timing.tcl, output paths
     - The array's constraints with every set_output_delay removed
     - "no timed path to an output port", verdict FAIL
   * - scripts/targets.py
     - A missing array netlist
     - The rows that need it FAIL
