Hand-off views of S45 1.0
=========================

These are the hand-off views of ``oloron_atcam`` as ``make handoff`` built
them and read each one back. Those marked as committed are also kept in
``views/s45/`` and equal the built ones. ``make s45_release_record`` generates this
file with ``scripts/release_record.sh``.

:commit: f5ee33a094f8eadc6268ae8b970377133fee9f49
:layout: input hash of the final stage 43b13f833b6d332655d17327b6e07a27a6aa2971814ab1c3de932f36087628d8

.. list-table::
   :header-rows: 1
   :widths: 28 12 52 8

   * - view
     - bytes
     - SHA-256
     - committed
   * - ``oloron_atcam.gds``
     - 85732296
     - ``7c1eae5767d48911d9590b53e1c0f5b9942f0751f0827d7db02d1dc78497dfd3``
     - no
   * - ``oloron_atcam.lef``
     - 249066
     - ``cc9f9288da1a34aacde4161815c920be7991686bda200b06b6c640e19b4c86a3``
     - yes
   * - ``oloron_atcam.v``
     - 6939826
     - ``b9a48d0f2398127b39622485c814ced128002133f657621198e16809cec7ee09``
     - no
   * - ``oloron_atcam.pg.v``
     - 17504867
     - ``59adef9ca251eab74b11bd7828c163cb1dd23fa502675b556e526c149f878db6``
     - no
   * - ``oloron_atcam.spef``
     - 89191742
     - ``3a397676a2f841ee31bcfa357df42f25175b8ecb07cf0ef26ecacde96e359a6a``
     - no
   * - ``oloron_atcam.func.sdc``
     - 600222
     - ``5f4a6c1af26fe86544d88aa02fc9d630d293253ce1a124c3eb4e4c91fae8fac9``
     - yes
   * - ``oloron_atcam.shift.sdc``
     - 623444
     - ``68e4fcafac82cf1787f2955337684a1fb5438c6204289c592621a27982c45873``
     - yes
   * - ``oloron_atcam_slow.lib``
     - 4467573
     - ``ba72e475babd2c1ffc23f424b871a4b3663606238673b1ce61dedf13f3df9887``
     - yes
   * - ``oloron_atcam_fast.lib``
     - 4307343
     - ``6a7170bbbb3bf05bca95670ff9888eb595e81abda0e63a56e4547d5ad4ff1f23``
     - yes
   * - ``oloron_atcam_typical.lib``
     - 4344082
     - ``6e73a0495b5920d01e48b1bc1a995001b855e39f0f70a91da62275ff8a760554``
     - yes
