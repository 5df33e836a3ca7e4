7a749e218ae2dc542124add5c62a28bc4eef26a229630732cd7d91b201666df9  build/fsync/final.def
d95ae23f5303434cb9900af83502c605dd4c45de0ff2f2ef42d1fed9ac5f2e12  build/fsync_fast/final.def
