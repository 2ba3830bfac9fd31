# LEVELS BY REGION
set levels(drain) 6
set levels(field_south) 6
set levels(field_middle) 6
set levels(field_north) 6
set levels(west) 6
set levels(records) 6
set levels(registers) 6
set levels(ingest) 6
set levels(ts) 6
