0d3ac9f6f0cca67fa5911d1ba76460a12db798f1fc387d0664ae218922a7ff07  build/flow/final/solapur_eoc.def
cd2ca71fe0865af4d0ad055365d223776d48503309dd215a408f9c6ee6aa7402  build/flow/final/solapur_eoc.v
