rtl/models/fakeregfile_32x46.v
rtl/models/fakeram_256x128.v
rtl/models/fakeram7_256x32.v
rtl/models/fakeram7_64x256.v
rtl/models/fakeram_256x64.v
