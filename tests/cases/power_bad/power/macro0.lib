library (fakeram7_256x32) {
  cell (fakeram7_256x32) {
  }
}
