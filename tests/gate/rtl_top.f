-f tests/gate/rtl_sector.f
-f rtl/top/top.f
