16ebdcd62b18f75fd86b10bc666e52f2f4101b535219afb44a443b537c640fbf  build/flow/final/solapur_eoc.def
e566b29d1ad9bd0f36c061c1e831f7fa386945052849001561e7fdf79bdf8795  build/flow/final/solapur_eoc.v
