Hand-off views
==============

These are the hand-off views of ``oloron_atcam`` as ``make handoff`` built
them and read each one back. Those marked as committed are also kept in
``views/`` and equal the built ones. ``make release_record`` generates this
file with ``scripts/release_record.sh``.

:commit: 57b8949079237aceec8c4771fa4d241d7c2d9e94
:layout: input hash of the final stage 7a56bdb8bd00adbeaa44c509692a34bd37ee7187ff59f19e8027c51bb4a8d6f8

.. list-table::
   :header-rows: 1
   :widths: 28 12 52 8

   * - view
     - bytes
     - SHA-256
     - committed
   * - ``oloron_atcam.gds``
     - 84748988
     - ``6a7654042d192653e8fd6d88917f3397544dfbe523c37748c349b94a4b110d0a``
     - no
   * - ``oloron_atcam.lef``
     - 249132
     - ``22599a50ba9303f28c507e2e86f4186d7de1b8f4700970d17e500a09c503de4e``
     - yes
   * - ``oloron_atcam.v``
     - 6945350
     - ``6c39d0a21e298943f96c226b97af287eb378a3c92d05e8e90850af7a8ed0e162``
     - no
   * - ``oloron_atcam.pg.v``
     - 18103863
     - ``7b1c07cda1662799467f3b0a906354e1609839add27eb00bb61faa4812834b6e``
     - no
   * - ``oloron_atcam.spef``
     - 84822562
     - ``c4f954a4d9ce554d7bab4709f5994c082085725a2d3149b5d20babb0c03b7a4d``
     - no
   * - ``oloron_atcam.func.sdc``
     - 597818
     - ``961139cafe8d3711d28283c85ec1003c8a26d74b9bb9510f97ba096d64e63b47``
     - yes
   * - ``oloron_atcam.shift.sdc``
     - 621038
     - ``4a8642095b6b00be22d1eef6dc320106d5d3fd920a26109a0da7fa339a239e68``
     - yes
   * - ``oloron_atcam_slow.lib``
     - 4344191
     - ``2c32708d731e77d62adc5b232b23d5939ec6a7f632f88a7d6ccb2f6e4ca98814``
     - yes
   * - ``oloron_atcam_fast.lib``
     - 4249690
     - ``5290aff9d240db228e16b961d0787e32f2aadf126dbf10131cc456b412502ea2``
     - yes
   * - ``oloron_atcam_typical.lib``
     - 4282944
     - ``414802f18c6cee7d39e966633f900ac90fa13085d13a20eff9e0ad3200809f3f``
     - yes
