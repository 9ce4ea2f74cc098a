# Lane settings that leave the memories' array supply off VDD
set supply_pins {
  VDD power {^VDD$ ^VDD!$}
  VSS ground {^VSS$ ^VSS!$}
}
