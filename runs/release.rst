Release record
==============

These are the hand-off views of ``oloron_atcam`` as ``make handoff`` built
them and read each one back. Those marked as committed are also kept in
``views/`` and equal the built ones. ``make release_record`` writes this
file.

:commit: 3ab3f978ab35b264b8819d976d6e4ca60c56765d
:layout: input hash of the final stage 62bd32671aedd0bc402611095798bc769741d829bb1d985f6b28e36589a0e663

.. list-table::
   :header-rows: 1
   :widths: 28 12 52 8

   * - view
     - bytes
     - SHA-256
     - committed
   * - ``oloron_atcam.gds``
     - 105490742
     - ``0f680d0d4a2bc27430fdc4aca834e90ef6bd3c593918809b11da3c79fc8e6528``
     - no
   * - ``oloron_atcam.lef``
     - 250598
     - ``999bc188152eb1dce83b846d10ac89c1a5239409393f807285a8d1b833b8670c``
     - yes
   * - ``oloron_atcam.v``
     - 7127572
     - ``829c22020357a685b2c3a6c71c5cabe4b0b20d5767fb78c1bedb48ed685c6359``
     - no
   * - ``oloron_atcam.pg.v``
     - 35185688
     - ``aeffe67c25062b37e4f1322b58b054cbda92df70fe87cb17bd9732280f5b2bf2``
     - no
   * - ``oloron_atcam.spef``
     - 84495069
     - ``35a1345323ac9f5a20f5b46796ad0eeaa01d80e1b275bd43f86686d38a9bf16f``
     - no
   * - ``oloron_atcam.func.sdc``
     - 599962
     - ``73bee61e9ec84bc96cc2a2549860f7c02fc9c56cef87ffc5cfa7baf998e66d04``
     - yes
   * - ``oloron_atcam.shift.sdc``
     - 623214
     - ``1a848cec9f626733f07d1c7781a9e78704712889cfd44fa9940a7b55712405a3``
     - yes
   * - ``oloron_atcam_slow.lib``
     - 4324341
     - ``755e22ba421b395842a12465012d990fc42371b1cfccd441ebbab9659fb8c111``
     - yes
   * - ``oloron_atcam_fast.lib``
     - 4260021
     - ``ae32d9a95085e0d1500c3ffde49a26c9ac1bf6847e31d8c37e329152b521ce29``
     - yes
   * - ``oloron_atcam_typical.lib``
     - 4292878
     - ``67e94dde81cd8f7f977a63bc047a442ab204fe1c881e4a4e1cef1ecf8e3983af``
     - yes
