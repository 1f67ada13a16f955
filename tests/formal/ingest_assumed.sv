  // Ingest lemma, assumed

  `define INGEST_CHECK assume
  wire            ingest_rst_sync_n   = probe_core_rst_sync_n;
  wire [1:0]      ingest_half_full    = probe_half_full;
  wire [1:0]      ingest_release_half = probe_release_half;
  wire [1:0][7:0] ingest_desc_tag     = probe_desc_tag;
