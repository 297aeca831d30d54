library (hold_cells_test) {
  leakage_power_unit : "1pW";
  cell (HB1xp67_ASAP7_75t_L) {
    area : 0.05832;
    leakage_power () {
      value : 4000;
      related_pg_pin : VDD;
    }
    leakage_power () {
      value : 0;
      related_pg_pin : VSS;
    }
  }
  cell (BUFx2_ASAP7_75t_L) {
    area : 0.0729;
    leakage_power () {
      value : 12000;
      related_pg_pin : VDD;
    }
    leakage_power () {
      value : 0;
      related_pg_pin : VSS;
    }
  }
}
