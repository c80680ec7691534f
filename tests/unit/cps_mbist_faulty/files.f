-f tests/unit/cps_mbist/files_faulty.f
