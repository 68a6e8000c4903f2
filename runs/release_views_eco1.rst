Hand-off views of release 1.2
=============================

These are the hand-off views of ``oloron_atcam`` as ``make handoff`` built
them and read each one back. Those marked as committed are also kept in
``views/eco1/`` and equal the built ones. ``make eco1_release_record`` generates this
file with ``scripts/release_record.sh``.

:commit: 796d7c93ca16ce97ec455a3f293dbaa1bd2dde4a
:layout: input hash of the final stage 52575d8f7949fc6270065f62aeddbe1c9667660786a433afd80d4ffb844827f6

.. list-table::
   :header-rows: 1
   :widths: 28 12 52 8

   * - view
     - bytes
     - SHA-256
     - committed
   * - ``oloron_atcam.gds``
     - 88339664
     - ``1a5b5d80340fc80195e2fd79aed83b165765f21709c303d278653ecce18f8c57``
     - no
   * - ``oloron_atcam.lef``
     - 249132
     - ``22599a50ba9303f28c507e2e86f4186d7de1b8f4700970d17e500a09c503de4e``
     - yes
   * - ``oloron_atcam.v``
     - 7054364
     - ``0bd71f58638d2b141041d4f5e0c2c70a8ed6e064b48f9ecf4a6fd3890f794dbc``
     - no
   * - ``oloron_atcam.pg.v``
     - 17962872
     - ``d06d3e09dfc065f393ccd633f25478276fd45932ba3b3945e17cd64934c71e90``
     - no
   * - ``oloron_atcam.spef``
     - 88173615
     - ``f5005810ab464fb4a8ab3f94ea307332b82bdc8bceac3d85b8c79b65e0dc4c08``
     - no
   * - ``oloron_atcam.func.sdc``
     - 597850
     - ``1ff19f701168290d33b5a915ff2bfbe29f9fdfa1aa61a003cbf78a0649abcbb0``
     - yes
   * - ``oloron_atcam.shift.sdc``
     - 621086
     - ``132171ea4d20085f06b97e29e4b18317f7910fb60c10cf1086852dc4576ef281``
     - yes
   * - ``oloron_atcam_slow.lib``
     - 4347963
     - ``81c621cecf773a50a8f3792dc2c72feea1c51cfc35c3c3e65d64c1fc288804c0``
     - yes
   * - ``oloron_atcam_fast.lib``
     - 4251645
     - ``e2b29915b3b1eab56d3ab3fb2136ea26e481f1ae392081525b811dfe290cccdb``
     - yes
   * - ``oloron_atcam_typical.lib``
     - 4288229
     - ``1214dbc2b2b382ac773667d3376b1e4dd77a6dc6c4700c97ca29058ea08a1c64``
     - yes
