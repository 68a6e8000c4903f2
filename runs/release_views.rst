Release record
==============

These are the hand-off views of ``oloron_atcam`` as ``make handoff`` built
them and read each one back. Those marked as committed are also kept in
``views/`` and equal the built ones. ``make release_record`` writes this
file.

:commit: 6c10cb49b4945d9b872be5db091fe5eef2280974
:layout: input hash of the final stage 283d1460960e2c65ded1c698c5dde253c94bacc8b84f70c3eea6511c4a7bda3f

.. list-table::
   :header-rows: 1
   :widths: 28 12 52 8

   * - view
     - bytes
     - SHA-256
     - committed
   * - ``oloron_atcam.gds``
     - 84749192
     - ``8c6f270993130a1a54e8db5ba414269d750c369c4aef7a6d322a5a0838884eec``
     - no
   * - ``oloron_atcam.lef``
     - 249155
     - ``c0f54361f2a6748624db93f1f068a6b4f89ac159e9d443ec6f3b852a4fb4e48e``
     - yes
   * - ``oloron_atcam.v``
     - 7147245
     - ``54f2f42abfcfeb88b88eb1d5e6db1ebd3e540c91e8b6f1972d843748f4c20c9d``
     - no
   * - ``oloron_atcam.pg.v``
     - 18169778
     - ``a9e22c8278096e713dfce59dc98ab588661ad8cc2e62cf93e20c9f8c402e2338``
     - no
   * - ``oloron_atcam.spef``
     - 86500819
     - ``79690ea6a9631a865b1ecb57f61344974965b47634768aaf560b8d7a57f66b15``
     - no
   * - ``oloron_atcam.func.sdc``
     - 598670
     - ``a00fe09ef37369062eda9997bb09f774bd6d21e2cf2799b428d248db1bc703d3``
     - yes
   * - ``oloron_atcam.shift.sdc``
     - 623586
     - ``e5b42d65bf93a2d5ed494541775f9d9ab4b4dbcdc6c852e326228abc921d8372``
     - yes
   * - ``oloron_atcam_slow.lib``
     - 4470680
     - ``94ac705540bbdf7b10c78e19ceb100e4b63d1f73dd13917c3052f2bfd66bf3a4``
     - yes
   * - ``oloron_atcam_fast.lib``
     - 4332935
     - ``4023507dd62057b0f2cf3260cb45241ef9f86b58b718d423a3399a997f4d2730``
     - yes
   * - ``oloron_atcam_typical.lib``
     - 4391857
     - ``c22587966e8ec3f9443437ba1713e2499e0022d8064e7ce3773e90611d4b7d23``
     - yes
