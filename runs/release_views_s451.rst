Hand-off views of S45 1.1
=========================

These are the hand-off views of ``oloron_atcam`` as ``make handoff`` built
them and read each one back. Those marked as committed are also kept in
``views/s451/`` and equal the built ones. ``make s451_release_record`` generates this
file with ``scripts/release_record.sh``.

:commit: 652745f12d1ee38306b0632372f2e4782c76322f
:layout: input hash of the final stage d442a8ced8a8b6ba1fb11ffacdaa6e4e0a0e4dd7b7a6dda1806d231fa21214cb

.. list-table::
   :header-rows: 1
   :widths: 28 12 52 8

   * - view
     - bytes
     - SHA-256
     - committed
   * - ``oloron_atcam.gds``
     - 85737502
     - ``48b68af8f2271973e1f5b50eee879b0de08f6d66f2e5cfef900e6f65e83db694``
     - no
   * - ``oloron_atcam.lef``
     - 249066
     - ``cc9f9288da1a34aacde4161815c920be7991686bda200b06b6c640e19b4c86a3``
     - yes
   * - ``oloron_atcam.v``
     - 7062280
     - ``541ccbe541a040902870ecb6cba594675750184814809a8a2227719a1c0ed722``
     - no
   * - ``oloron_atcam.pg.v``
     - 17378934
     - ``10c6496ed9a43e1562b9a101725ca315b3f7c4d5e1d7efe700e6fb66ef084d63``
     - no
   * - ``oloron_atcam.spef``
     - 89457923
     - ``10411a95917b4f9826cbe34b5529010b44f4dd236fda52af717f4835d094948a``
     - no
   * - ``oloron_atcam.func.sdc``
     - 597710
     - ``c3ca27329ad0ace96dbd6cf4eff614d0f6afb6b98186f3b3067d709d90188535``
     - yes
   * - ``oloron_atcam.shift.sdc``
     - 1018386
     - ``43248b6fd3421ebabcf6f984272e314f6b8599c99ed43f8e2fe85bef19fb3377``
     - yes
   * - ``oloron_atcam_slow.lib``
     - 4418555
     - ``acc3dde851c91efd6f49cd55ac85dfcb57f9d5d97618fb7369af5e04fb311d8e``
     - yes
   * - ``oloron_atcam_fast.lib``
     - 4275617
     - ``893f9f9a3e0b6174328c665f31cc432f72c7f969bda9d5916876d13a7adcec8f``
     - yes
   * - ``oloron_atcam_typical.lib``
     - 4325771
     - ``fa91177daead1a53ece4deb2c473e116342ff4e4b5071c17a6df613e4310d997``
     - yes
