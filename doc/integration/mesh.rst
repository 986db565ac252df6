.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 f67899a4eab72f5720de379991a4a3608031070885909e94bdcde0defad5c994)

.. list-table:: Supply straps (um), pitch being the most common step between centres of one net
   :header-rows: 1

   * - layer
     - net
     - direction
     - width
     - lines
     - pitch
     - centres
   * - M1
     - VDD
     - horizontal
     - 0.018
     - 344
     - 0.540
     - 1.350 to 186.570
   * - M1
     - VSS
     - horizontal
     - 0.018
     - 345
     - 0.540
     - 1.080 to 186.840
   * - M2
     - VDD
     - horizontal
     - 0.018
     - 344
     - 0.540
     - 1.350 to 186.570
   * - M2
     - VSS
     - horizontal
     - 0.018
     - 345
     - 0.540
     - 1.080 to 186.840
   * - M3
     - VDD
     - horizontal
     - 0.034
     - 344
     - 0.540
     - 1.350 to 186.570
   * - M3
     - VSS
     - horizontal
     - 0.034
     - 345
     - 0.540
     - 1.080 to 186.840
   * - M4
     - VDD
     - horizontal
     - 0.024
     - 157
     - 0.540
     - 1.350 to 85.590
   * - M5
     - VDD
     - vertical
     - 0.120
     - 41
     - 5.400
     - 1.572 to 217.572
   * - M5
     - VSS
     - vertical
     - 0.120
     - 41
     - 5.400
     - 1.380 to 217.380
   * - M6
     - VDD
     - horizontal
     - 0.288
     - 35
     - 5.400
     - 1.977 to 185.577
   * - M6
     - VSS
     - horizontal
     - 0.288
     - 35
     - 5.400
     - 1.593 to 185.193
   * - M7
     - VDD
     - vertical
     - 0.544
     - 20
     - 10.800
     - 3.024 to 208.224
   * - M7
     - VSS
     - vertical
     - 0.544
     - 21
     - 10.800
     - 2.080 to 218.080
   * - M8
     - VDD
     - horizontal
     - 1.600
     - 23
     - 8.000
     - 7.080 to 183.080
   * - M8
     - VSS
     - horizontal
     - 1.600
     - 23
     - 8.000
     - 3.080 to 179.080
   * - M9
     - VDD
     - vertical
     - 1.600
     - 13
     - 6.400
     - 18.600 to 218.600
   * - M9
     - VSS
     - vertical
     - 1.600
     - 12
     - 6.400
     - 43.600 to 206.400
