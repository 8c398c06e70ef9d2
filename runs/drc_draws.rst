DRC on further windows
======================

Sign-off's DRC runs the deck on 80 of the die's 400 windows of 10 um, and
``--seed`` draws others. On the build of release 1.0 (record "Release
1.0") we ran the check alone with seeds 1 to 11, two or three draws side
by side at ``-j 4``, each into its own folder
(``signoff run signoff/pme.toml --only drc --seed N``). Every draw passed.

.. list-table::
   :header-rows: 1

   * - Seed
     - Verdict
     - Run time (s)
     - Markers in rules that stock blocks break too (not judged)
   * - 1
     - PASS, 3 of 3 items
     - 2,004
     - 55,914 in 16 rules
   * - 2
     - PASS, 3 of 3 items
     - 1,923
     - 56,009 in 16 rules
   * - 3
     - PASS, 3 of 3 items
     - 1,948
     - 54,990 in 17 rules
   * - 4
     - PASS, 3 of 3 items
     - 2,052
     - 53,382 in 16 rules
   * - 5
     - PASS, 3 of 3 items
     - 2,147
     - 56,742 in 17 rules
   * - 6
     - PASS, 3 of 3 items
     - 2,177
     - 53,183 in 17 rules
   * - 7
     - PASS, 3 of 3 items
     - 2,191
     - 55,645 in 18 rules
   * - 8
     - PASS, 3 of 3 items
     - 2,276
     - 56,058 in 17 rules
   * - 9
     - PASS, 3 of 3 items
     - 2,291
     - 55,366 in 16 rules
   * - 10
     - PASS, 3 of 3 items
     - 2,171
     - 55,707 in 16 rules
   * - 11
     - PASS, 3 of 3 items
     - 2,196
     - 54,942 in 15 rules

``scripts/drc_windows.py`` places each window by the extent of its V2
shapes in the command's window files (it stops on a folder without
them). With the draw of ``make signoff``, the twelve
draws cover 305 distinct windows, and the last two added only ten, so the
draw seems to choose from about 310. The map shows the checked windows
(``#``) and the 95 that no draw reached (``.``), north at the top:

.. code-block:: text

   .........#...............
   .########...#...########.
   ..########.#..#..##.###..
   .##########.#.#..#######.
   #########################
   .#######################.
   ########################.
   ########################.
   ########################.
   ##################.##..##
   #########################
   #########################
   ##############.##########
   .##..###...##...###...#..
   ###...##.#####..###...#..
   .###..###..###..###......

The windows that were never drawn lie over the SRAMs: the lane tables
along the south edge and the dirty and info SRAMs along the north edge.
The SRAMs have no layout, and DRC takes them as their LEF pins, so these
windows hold only the cells and wires around the macros' edges. The
standard-cell area is checked except for a few windows beside the
macros and the die's corners. The window count is our own reading of the command's window files, not
a figure that the command reports.
