# Keep the ADC's analog inputs free of buffers
# Port buffering put a buf_4 between adc_ain0 and the ADC's ain0 in run tq-6, so sign-off found the
# analog ports meeting a digital cell and could not time the design. Nets marked dont-touch are
# skipped by buffer_ports and by every later repair. On tq-6's database before global placement,
# buffer_ports then left adc_ain0 and adc_ain1 on u_adc/ain0 and u_adc/ain1, and without the mark
# it buffered both.

set block [ord::get_db_block]
foreach port { adc_ain0 adc_ain1 } {
  set net [$block findNet $port]
  if { $net eq "NULL" } {
    utl::error FLW 946 "The analog port $port has no net."
  }
  $net setDoNotTouch 1
  puts "Analog port $port: net kept free of buffers"
}
