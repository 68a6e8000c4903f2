Hand-off views of S45 1.2
=========================

These are the hand-off views of ``oloron_atcam`` as ``make handoff`` built
them and read each one back. Those marked as committed are also kept in
``views/s452/`` and equal the built ones. ``make s452_release_record`` generates this
file with ``scripts/release_record.sh``.

:commit: dc2cd599ec035de28fc94d01fdb2e323450ddf6e
:layout: input hash of the final stage 18b88e571875e75cbdca6ad440c9111f9f69f9c3965ac0218b502a8a61c9f6b7

.. list-table::
   :header-rows: 1
   :widths: 28 12 52 8

   * - view
     - bytes
     - SHA-256
     - committed
   * - ``oloron_atcam.gds``
     - 85760106
     - ``bf98b86b4f4caa639b03f65adabd52db0be8d47a32a2d1c1df49cc4d40d37187``
     - no
   * - ``oloron_atcam.lef``
     - 249066
     - ``d916cb8e03cb05d379fbd89d586c4d8fcce30403f98dea20632c7b538e827e7b``
     - yes
   * - ``oloron_atcam.v``
     - 7063089
     - ``666b22eec35caf81dd17be5ea6f266f98bf8d9b2157268b2b7b749fc2ecc95ce``
     - no
   * - ``oloron_atcam.pg.v``
     - 17379743
     - ``d776c314e291dc35560a34734948d3a35a87704b1a3c3163e497c2c20e23978a``
     - no
   * - ``oloron_atcam.spef``
     - 90090300
     - ``880af1ff21bc6244cce5e2fddffc3587074528d5d5a9847c95c36073987a57bb``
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
     - 4418565
     - ``187c64680fe58837252e0f4e5cde6a29f18f90f66e186e357bd32984dace7bb0``
     - yes
   * - ``oloron_atcam_fast.lib``
     - 4275627
     - ``a100ad65742ee08c28fdd3ae089f166547027f05b43e771afe2696b646244ab6``
     - yes
   * - ``oloron_atcam_typical.lib``
     - 4325766
     - ``e4b045d1424b26b90e38726f7494bc8874693cf3b7bb036b1d70da49f6ba153c``
     - yes
