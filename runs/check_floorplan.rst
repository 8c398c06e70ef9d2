Floorplan check on a moved macro
================================

``scripts/check_floorplan.tcl`` passed on the placed database of the first full placement. To show that it
fails, a scratch copy under ``build/check`` had the table SRAM of lane 1, way 0 moved 3 um north, and the
check was run on it:

.. code-block:: text

   CHECK_ODB=build/check/moved_macro.odb openroad -exit -no_init scripts/check_floorplan.tcl
   FAIL: g_lane\[1\].u_lane.g_way\[0\].u_table.u_macro in the south row under lane 1, pins to the lane's centre (MY)
   FAIL: no cell in a macro halo (77 found: ...)
   FAIL: every pin on its edge and layer (16 wrong: {pt_h2m_in[74] (M4 over a macro row)} ...)
   check_floorplan: 3 checks failed

It exited with status 1. The moved macro also raised the top of the south row, so 16 M4 pass-through pins
now lie beside it, which the pin rule reports as well. The other 23 checks still passed.
