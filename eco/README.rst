================================
Metal changes kept for reference
================================

The layouts of main are built by the flow from the RTL, so no metal change
runs on main. The scripts and patches of earlier metal changes stay here,
outside the build and continuous integration, each with the commit at which
it runs. They read paths as they were at that commit, so run them there and
not from this folder.

.. list-table:: Metal changes
   :header-rows: 1

   * - Folder
     - Change
     - Runs at
     - Command at that commit
   * - ``release_1_3_1``
     - release 1.3.1, the w flag in header bit 118 made in Metal2 and Metal3
       on the release 1.3 database
     - 3523075
     - ``git checkout 3523075 && make signoff``

The files of ``release_1_3_1`` stood at that commit as follows: ``eco.mk`` at
the top, ``bench.patch``, ``rtl.patch``, ``unit.patch`` and ``wflag.tcl`` in
``eco/``, ``eco_picture.py`` and ``eco_source.py`` in ``scripts/``,
``moraine_tnl_eco.toml`` in ``signoff/`` and ``used_spare_left_off.py`` in
``tests/faults/``. The tool command lines of the change are in
``tools/release_1_3_1``.
