Hand-off views
==============

These are the hand-off views of ``oloron_atcam`` as ``make handoff`` built
them and read each one back. Those marked as committed are also kept in
``views/`` and equal the built ones. ``make release_record`` generates this
file with ``scripts/release_record.sh``.

:commit: fc6c912f1b697c9457f180b70945b0599906225a
:layout: input hash of the final stage a8820519f56ffa6d182e8b7e0fc200b3a18ca5c81ed511cea81fdcc2eb3771f6

.. list-table::
   :header-rows: 1
   :widths: 28 12 52 8

   * - view
     - bytes
     - SHA-256
     - committed
   * - ``oloron_atcam.gds``
     - 84271808
     - ``42bdd014e1e17c8f4f21687ea7c7e3d22fb54afc398fd10bfd3fa24aa98c0616``
     - no
   * - ``oloron_atcam.lef``
     - 249132
     - ``22599a50ba9303f28c507e2e86f4186d7de1b8f4700970d17e500a09c503de4e``
     - yes
   * - ``oloron_atcam.v``
     - 7095409
     - ``5bcb6818c7400fae48cdb5357d9ed1c0b2cd7afb137c636b81cd3762d411f53a``
     - no
   * - ``oloron_atcam.pg.v``
     - 18043614
     - ``64e85a858df8e1f62846350fdfa787139c982177fb30a3d19a14b684b4db26ca``
     - no
   * - ``oloron_atcam.spef``
     - 85682773
     - ``2b33b3f6fa4feb5f07a1cc957a4d4a628add161f113cf011149ee28fe32e7ec8``
     - no
   * - ``oloron_atcam.func.sdc``
     - 601530
     - ``38fd0d86b43ef922b6054b50636f213159fc73e9065980fc3de79990bb8467a6``
     - yes
   * - ``oloron_atcam.shift.sdc``
     - 625106
     - ``e2744a30d7d8db6816aba3ba910a4991a267270115574e77e929146272f97bf3``
     - yes
   * - ``oloron_atcam_slow.lib``
     - 4496505
     - ``2d0ab3b04c949cbd00b084fc68c8f02e75d49950029c06a9431df9efd484a36a``
     - yes
   * - ``oloron_atcam_fast.lib``
     - 4330063
     - ``b125fc5df2b01dbc25c08d1aeb3d1286f42db6e685ad2616cda5b3fe67b71f5b``
     - yes
   * - ``oloron_atcam_typical.lib``
     - 4393512
     - ``f51fa2dca446a5fbb8afce4eec8ed9a7f3e07a2db664e09156d043acf4af21d6``
     - yes
