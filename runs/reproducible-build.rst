Byte-identical builds in any folder
===================================

A chip team that rebuilds the block must get the released files bit for bit,
whatever folder it checks the repository out into. Release 1.1 did not. Three
causes were found:

- The GDS merge wrote KLayout's time stamps into the library and structure
  headers, so every run of a stage that merges a GDS gave another hash, and
  ``make views`` then refused the finished sign-off run.
- The ECO's patch step gave ``patch`` the patch file through ``$(CURDIR)``, so
  the step's key held the checkout's absolute path, and a moved checkout ran the
  whole ECO again.
- The extraction writes its date into each SPEF (``*DATE``). The stages that
  read parasitics (the ECO's point search, the views) were keyed on that date,
  so a new sign-off run of the same layout started them again, and the views'
  SPEF differed from one run to the next.

Fix
---

Commit 9f37236 writes the GDS with ``gds2_write_timestamps`` off and gives the
patch step ``"$PWD/$patch"``, which the shell expands at run time, so that the
command text in the key holds no path. Commit e5b9316 hashes a ``.spef`` input
without its ``*DATE`` line in every stage key, and the views stage copies the
parasitics into the views without it. Every other input is hashed as before,
so the keys of release 1.0.1's stages did not change, and a build of the older
commit found synthesis to routing up to date.

Before and after
----------------

Two clean clones at different paths (``/work/repro-old-a`` and
``/work/repro-old-b``), each with its own empty build folder, ran ``make gds
eco-rtl`` at commit 9af2b9b, then the same command after checking out e5b9316.
Hashes are the first 16 digits of SHA-256:

.. list-table::
   :header-rows: 1

   * - File or key
     - 9af2b9b, folder a
     - 9af2b9b, folder b
     - e5b9316, both folders
   * - ``10_final.def``
     - 0d1d12a6ba54ceaa
     - 0d1d12a6ba54ceaa
     - 0d1d12a6ba54ceaa
   * - ``10_final.v``
     - 245acf01d1b156c9
     - 245acf01d1b156c9
     - 245acf01d1b156c9
   * - ``10_final.gds``
     - 5719591b02909814
     - b131af860bd434cb
     - 09b565806821d6ef
   * - ``synth.key``, ``route.key``
     - 7522fa20, 168c10d5
     - 7522fa20, 168c10d5
     - 7522fa20, 168c10d5
   * - ``eco-rtl.key``
     - b3ad531b06f89617
     - ec118b5160829638
     - 4b11677a0f59b4f9

At e5b9316, ``make eco`` in folder a (routed sign-off extraction and release
1.0.1's timing ECO) wrote ``11_eco.odb``, ``11_eco.def``, ``11_eco.v`` and
``11_eco.gds`` with the same hashes as the main checkout's build (d604972a,
0d1d12a6, 245acf01, 09b56580). The SS parasitics of the two routed sign-off
runs differ only in their ``*DATE`` lines (14:44:30 and 15:30 on the same day)
and hash to 5148cefc9d9ba9fe without them.

The release build in two folders
--------------------------------

The release run of commit 36c75d0 (run record "Release 1.2") built everything
in a clean clone at ``/work/rel120``, and the main checkout ``/work/main``
built the same commit for the record run, each into its own build folder.
Every final file and every ECO stage key is the same in both:

.. list-table::
   :header-rows: 1

   * - File
     - Both folders
   * - Release 1.0.1's ``11_eco.def``, ``11_eco.gds``, ``11_eco.v``
     - 0d1d12a6ba54ceaa, 09b565806821d6ef, 245acf01d1b156c9
   * - ``synth/potomac.v`` of the patched RTL
     - 94db4bdb0cf8eb52
   * - ``12_eco.def``, ``12_eco.v``, ``12_eco.gds``
     - a97360cd5f6c7033, cb49b2f6c48128a5, 833d0992f48435ea
   * - ``13_spares.def``, ``13_spares.v``, ``13_spares.gds`` (released)
     - f1344182462a768f, 7f0d78fab6acaceb, 7774bfac87810f70
   * - Release 1.0.1's parasitics at SS, TT and FF, without the date line
     - 5148cefc9d9ba9fe
   * - The released layout's parasitics at SS, TT and FF, without the date line
     - 423c5eec8447ca50, also the views' ``potomac_SS.spef``
   * - Keys of eco-rtl, eco-synth, eco-points, eco-layout, eco-spares
     - 3da39b43, f8bc5bf1, de9a26ab, 3dd0bf2b, 8be15cf9

``make views`` after ``make signoff`` in the release clone found every layout
stage up to date and wrote only the two views stages, whose GDS and DEF equal
those above. ``make handoff-docs`` on either folder's views wrote the same
bytes.

Rebuild beside the two-butterfly derivative
-------------------------------------------

The derivative changed shared scripts: every stage now reads a derivative's
settings file when one is named, the grid stage accepts SRAMs in every upright
orientation, the floorplan stage takes a lift and a flip of the capture SRAMs,
the placement stage can add spare cells, the spare code is shared between the
ECO and placement, and the ECO's testbench gained the case small_estimates.
Each of these leaves the release's numbers alone, but each changed a stage key,
so the release build in the main checkout reran every stage from synthesis
(``make eco`` and ``make eco-spares``). The final files came out with the
hashes above::

    0d1d12a6ba54ceaa...  potomac/11_eco.def
    09b565806821d6ef...  potomac/11_eco.gds
    245acf01d1b156c9...  potomac/11_eco.v
    f1344182462a768f...  eco/13_spares.def
    7774bfac87810f70...  eco/13_spares.gds
    7f0d78fab6acaceb...  eco/13_spares.v

``make signoff SIGNOFF_CORES=6`` on that build then found every stage up to
date and ran both configurations with the own checks::

    signoff: signoff/potomac.toml SIGNOFF PASS
    SIGNOFF PASS potomac-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: signoff/potomac-eco.toml SIGNOFF PASS
    signoff: every configuration and own check passed

This ran at commit e6854f7, with the record check passing in both
configurations, so release 1.2's figures did not move.

The derivative's release added settings to the shared layout scripts (port
budgets against each corner's reference register, placement for the router's
capacity), which release 1.2 does not set. Every stage of release 1.2 ran
again in the main build and gave the same ``11_eco`` and ``13_spares`` DEF,
GDS and netlists by hash. On a clean clone of commit 20a5022, with an empty
build folder, ``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release`` then
passed both configurations (29 and 30 checks, record included) and every own
check, with the same hashes again::

    0d1d12a6ba54ceaa  potomac/11_eco.def     f1344182462a768f  eco/13_spares.def
    09b565806821d6ef  potomac/11_eco.gds     7774bfac87810f70  eco/13_spares.gds
    245acf01d1b156c9  potomac/11_eco.v       7f0d78fab6acaceb  eco/13_spares.v

What stays open
---------------

The sign-off command writes its own SPEF with the date of the run, so the
parasitics in its output folder differ by that one line between runs. The
project compares and keys them without it, and the views carry them without
it.
